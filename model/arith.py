# Combiner arithmetic

import math

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1

SINE_TABLE = []
for _m in range(257):
    _value = 32767 * math.sin(math.pi * _m / 512)
    SINE_TABLE.append(int(math.floor(abs(_value) + 0.5)) * (1 if _value >= 0 else -1))

ATAN_TABLE = [
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
]


def sat16(value):
    """Limit value to -32768 to 32767."""
    return max(-32768, min(32767, value))


def wrap_signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack(word):
    """Split a 64-bit sample word into (p0 I, p0 Q, p1 I, p1 Q)."""
    return tuple(wrap_signed(word >> (16 * part), 16) for part in range(4))


def pack(parts):
    """Pack four 16-bit components into a 64-bit sample word."""
    word = 0
    for part, value in enumerate(parts):
        word |= (value & 0xFFFF) << (16 * part)
    return word


def phase(theta, f, rho, n, k):
    """Phase of symbol n at carrier subcarrier k, in 1/2^24 turn."""
    return (theta + n * f + k * rho) & PHASE_MASK


def sincos(phi):
    """Return (c, s) of the quarter-wave table for phase phi."""
    p = ((phi + (1 << 13)) >> 14) & 1023
    quadrant = p >> 8
    i = p & 255
    if quadrant == 0:
        return SINE_TABLE[256 - i], SINE_TABLE[i]
    if quadrant == 1:
        return -SINE_TABLE[i], SINE_TABLE[256 - i]
    if quadrant == 2:
        return -SINE_TABLE[256 - i], -SINE_TABLE[i]
    return SINE_TABLE[i], -SINE_TABLE[256 - i]


def rotate_parts(parts, phi):
    """Multiply both ports of an unpacked sample by c - js."""
    c, s = sincos(phi)
    result = []
    for port in range(2):
        i_in = parts[2 * port]
        q_in = parts[2 * port + 1]
        result.append(sat16((i_in * c + q_in * s + (1 << 14)) >> 15))
        result.append(sat16((q_in * c - i_in * s + (1 << 14)) >> 15))
    return tuple(result)


def derotate(sample64, phi):
    """Derotate a 64-bit sample word by phi and return the 64-bit result."""
    return pack(rotate_parts(unpack(sample64), phi))


def angle(x, y):
    """Vectoring CORDIC: angle of (x, y) as a signed 24-bit number of turns."""
    if x == 0 and y == 0:
        return 0

    # scale both into 24 bits
    shift = 0
    while not (-(1 << 23) <= (x >> shift) < (1 << 23)
               and -(1 << 23) <= (y >> shift) < (1 << 23)):
        shift += 1
    x >>= shift
    y >>= shift

    # fold the left half plane
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 23

    # rotate towards the x axis
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        assert -(1 << 26) <= x < (1 << 26) and -(1 << 26) <= y < (1 << 26)

    return wrap_signed(z, PHASE_BITS)
