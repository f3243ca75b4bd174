# Ingress beat builders

from .arith import pack

SYM_START = 1
SLOT_START = 2
CFG = 4

TYPE_ALLOC = 1
TYPE_STATE = 2
TYPE_GAINS = 3
TYPE_RELEASE = 4
TYPE_SLOTNUM = 5
TYPE_CLEAR = 6

SYMBOLS_PER_SLOT = 14


def _header(kind, entry=0, low=0):
    return (kind << 60) | ((entry & 0xFF) << 52) | low


def _packet(words):
    last = len(words) - 1
    return [(word, CFG, int(index == last)) for index, word in enumerate(words)]


def alloc_word(prb_first, prb_count, L, start, dmrs_mask, base):
    """Allocation word with L given as the bundle length in slots."""
    return ((prb_first & 0x1FF)
            | (prb_count & 0x1FF) << 9
            | ((L - 1) & 0x1F) << 18
            | (start & 0x3FF) << 23
            | (dmrs_mask & 0x3FFF) << 33
            | (base & 0x3FF) << 47)


def pkt_alloc(entry, prb_first, prb_count, L, start, dmrs_mask, base):
    """ALLOC packet: two lane-0 beats."""
    word = alloc_word(prb_first, prb_count, L, start, dmrs_mask, base)
    return _packet([_header(TYPE_ALLOC, entry), word])


def pkt_state(entry, theta, f, r, rho):
    """STATE packet: three lane-0 beats; fields wrap to 24 bits."""
    mask = 0xFFFFFF
    word = (theta & mask) | (f & mask) << 24 | (r & mask) << 48 | (rho & mask) << 72
    return _packet([_header(TYPE_STATE, entry), word & (2**64 - 1), word >> 64])


def pkt_gains(kp, kf, kr, kt):
    """GAINS packet: one lane-0 beat."""
    low = (kt & 15) << 12 | (kr & 15) << 8 | (kf & 15) << 4 | (kp & 15)
    return _packet([_header(TYPE_GAINS, 0, low)])


def pkt_release(entry):
    """RELEASE packet: one lane-0 beat."""
    return _packet([_header(TYPE_RELEASE, entry)])


def pkt_slotnum(n):
    """SLOTNUM packet: one lane-0 beat numbering the next slot start."""
    return _packet([_header(TYPE_SLOTNUM, 0, n & 1023)])


def pkt_clear():
    """CLEAR packet: one lane-0 beat."""
    return _packet([_header(TYPE_CLEAR)])


def slot_beats(grid):
    """Build one slot of data beats for the four lanes.

    grid[n][k] is the sample of symbol n at carrier subcarrier k, either a
    64-bit word or a tuple (p0 I, p0 Q, p1 I, p1 Q). Every symbol must hold
    a multiple of four subcarriers. Returns four lists of beats.
    """
    lanes = [[], [], [], []]
    for n, symbol in enumerate(grid):
        if len(symbol) % 4:
            raise ValueError("symbol %d holds %d subcarriers" % (n, len(symbol)))
        for k, sample in enumerate(symbol):
            if not isinstance(sample, int):
                sample = pack(sample)
            flags = 0
            if k < 4:
                flags = SYM_START | (SLOT_START if n == 0 else 0)
            lanes[k % 4].append((sample, flags, 0))
    return lanes


def concat(*parts):
    """Join lane lists: each part is a list of four lane lists."""
    lanes = [[], [], [], []]
    for part in parts:
        for lane in range(4):
            lanes[lane].extend(part[lane])
    return lanes
