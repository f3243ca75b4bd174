# Combiner model self-test

import math
import random
import sys

from .arith import ATAN_TABLE, SINE_TABLE, angle, rotate_parts
from .combiner import Combiner, decode_egress
from .packets import concat, pkt_alloc, pkt_gains, pkt_state, slot_beats

SUBCARRIERS = 12
TURN = 1 << 24


class TestFailure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise TestFailure(message)


def wrap_turn(value):
    value %= TURN
    return value - TURN if value >= TURN // 2 else value


def run_bundle(grids, cfg):
    """Run the configuration beats and then one slot per grid."""
    model = Combiner()
    stream = concat([cfg, [], [], []], *[slot_beats(grid) for grid in grids])
    return model, [decode_egress(beat) for beat in model.run(stream)]


def test_cordic():
    # compare the table with its definition
    for i, value in enumerate(ATAN_TABLE):
        check(value == round(TURN * math.atan(2.0 ** -i) / (2 * math.pi)), "A[%d]" % i)
    check(SINE_TABLE[0] == 0 and SINE_TABLE[128] == 23170 and SINE_TABLE[256] == 32767,
          "sine table ends")

    # measure random points against atan2
    tolerance = 96
    generator = random.Random(7)
    worst = 0
    for _ in range(20000):
        radius = generator.uniform(1, 2) * 2.0 ** generator.randint(22, 40)
        theta = generator.uniform(-math.pi, math.pi)
        x = int(radius * math.cos(theta))
        y = int(radius * math.sin(theta))
        reference = math.atan2(y, x) / (2 * math.pi) * TURN
        worst = max(worst, abs(wrap_turn(angle(x, y) - reference)))
    print("  random points: worst error %.1f LSB (limit %d)" % (worst, tolerance))
    check(worst <= tolerance, "CORDIC error %.1f LSB" % worst)

    # check the four axes
    scale = 1 << 30
    for x, y, expected in ((scale, 0, 0), (0, scale, TURN // 4),
                           (-scale, 0, -TURN // 2), (0, -scale, -TURN // 4)):
        error = wrap_turn(angle(x, y) - expected)
        print("  axis (%d, %d): %d, error %d LSB" % (x, y, angle(x, y), error))
        check(abs(error) <= tolerance, "axis (%d, %d)" % (x, y))
    check(angle(0, 0) == 0, "angle of zero")


def test_saturation():
    sample = (32767, 32767, -32768, -32768)
    result = rotate_parts(sample, TURN // 8)
    print("  45 degrees: %s -> %s" % (sample, result))
    check(result == (32767, 0, -32768, 0), "full-scale derotation")


def test_joint_estimate():
    channel = (1000, -2000, 512, -16)
    data = (1201, -403, -800, 33)
    dmrs = (1 << 2) | (1 << 3)
    cfg = pkt_state(5, 0, 0, 0, 0) + pkt_alloc(5, 0, 1, 4, 1, dmrs, 0)
    grid = [[channel if n in (2, 3) else data] * SUBCARRIERS for n in range(14)]
    model, out = run_bundle([grid] * 6, cfg)

    # eight DMRS symbols at shift 3, four data slots at shift 2
    expected_estimate = (1000, -2000, 512, -16)
    expected_data = (1200, -404, -800, 32)
    estimates = [beat for beat in out if beat["kind"] == 1]
    symbols = [beat for beat in out if beat["kind"] == 0]
    print("  %d estimate beats, %d data beats" % (len(estimates), len(symbols)))
    check(len(estimates) == 3 and len(symbols) == 36, "output count")
    for beat in estimates:
        check(beat["symbol"] == 3 and beat["entry"] == 5, "estimate label")
        check(beat["last"] == (beat["j"] == 2), "estimate tlast")
        for lane in range(4):
            check(beat["lanes"][lane] == expected_estimate,
                  "estimate %s at j %d" % (beat["lanes"][lane], beat["j"]))
    for beat in symbols:
        for lane in range(4):
            check(beat["lanes"][lane] == expected_data,
                  "data %s at symbol %d" % (beat["lanes"][lane], beat["symbol"]))
    print("  joint estimate %s, data %s" % (estimates[0]["lanes"][0], symbols[0]["lanes"][0]))


def test_coherent_bundle():
    length = 32
    generator = random.Random(11)

    # a quarter turn on the channel, removed by theta
    targets = [[tuple(generator.randint(-16000, 16000) for _ in range(4))
                for _ in range(SUBCARRIERS)] for _ in range(14)]
    targets[2] = [(12000, -5000, 3000, 7000)] * SUBCARRIERS
    grid = [[(-t[1], t[0], -t[3], t[2]) for t in symbol] for symbol in targets]

    # hold the loop still, so that every slot uses the same table step
    cfg = pkt_gains(15, 15, 15, 15) + pkt_state(2, TURN // 4, 0, 0, 0)
    cfg += pkt_alloc(2, 0, 1, length, 1, 1 << 2, 0)
    model, out = run_bundle([grid] * (length + 2), cfg)

    thetas = set(context["theta"] for record in model.passes for context in record["contexts"])
    check(thetas == {TURN // 4}, "theta moved: %s" % sorted(thetas))
    check(len(out) == 14 * 3, "output count %d" % len(out))
    mismatches = 0
    for beat in out:
        for lane in range(4):
            target = targets[beat["symbol"]][4 * beat["j"] + lane]
            expected = tuple(length * (value >> 5) for value in target)
            if beat["lanes"][lane] != expected:
                mismatches += 1
    print("  %d beats, %d lane mismatches" % (len(out), mismatches))
    check(mismatches == 0, "combined output")


def test_first_slot():
    # a channel that turns from slot to slot
    grids = []
    for slot in range(4):
        value = (int(8000 * math.cos(0.3 * slot)), int(8000 * math.sin(0.3 * slot)))
        grids.append([[value * 2] * SUBCARRIERS for _ in range(14)])
    cfg = pkt_state(1, 0, 100, 10, 0) + pkt_alloc(1, 0, 1, 8, 1, 1 << 5, 0)
    model, out = run_bundle(grids, cfg)

    # pass of slot 2 reports slot 1, the first pass
    record = [record for record in model.passes if record["slot"] == 2][0]
    report = record["reports"][0]
    context = record["contexts"][0]
    print("  first slot report: ref %s, e_phi %s" % (report["ref_corr"], report["e_phi"]))
    check(not report["ref_corr"] and report["e_phi"] is None, "first slot correlation")

    # theta and f only advanced for slots 1 and 2
    check(context["theta"] == 14 * 100 + 14 * 110 and context["f"] == 120,
          "first slot state theta %d f %d" % (context["theta"], context["f"]))


def test_doppler():
    length = 32
    f_true = 20000
    r_true = 300
    amplitude = 8000

    # a channel whose frequency drifts by r_true a slot
    grids = []
    for slot in range(length + 2):
        grid = []
        for n in range(14):
            m = 14 * (slot - 1) + n
            turns = (f_true * m + 0.5 * r_true * m * m / 14) / TURN
            value = (round(amplitude * math.cos(2 * math.pi * turns)),
                     round(amplitude * math.sin(2 * math.pi * turns)))
            grid.append([value * 2] * SUBCARRIERS)
        grids.append(grid)

    # start the loop at zero frequency, with gains that keep it stable
    cfg = pkt_gains(2, 7, 12, 2) + pkt_state(0, 0, 0, 0, 0)
    cfg += pkt_alloc(0, 0, 1, length, 1, (1 << 2) | (1 << 11), 0)
    model, out = run_bundle(grids, cfg)

    errors = [report["e_phi"] for record in model.passes for report in record["reports"]
              if report.get("e_phi") is not None]
    contexts = [(record["slot"] + 1, record["contexts"][0]) for record in model.passes
                if record["contexts"]]
    frequency_errors = [abs(wrap_turn(context["f"] - f_true - r_true * (slot - 1)))
                        for slot, context in contexts]
    early = abs(errors[0])
    late = sum(abs(error) for error in errors[-8:]) // 8
    print("  phase error first %d, mean of last 8 %d" % (early, late))
    print("  frequency error first %d, last %d" % (frequency_errors[0], frequency_errors[-1]))
    check(late < early // 2, "phase error does not fall")
    check(frequency_errors[-1] < frequency_errors[0] // 4, "frequency error does not fall")


def test_flush_realign():
    # five slots, lanes 0 to 2 three beats past slot 2's start and lane 3
    # short of it when rst_fe_n flushes the FIFOs
    grids = [[[(slot, n, k, 0) for k in range(4 * SUBCARRIERS)] for n in range(14)]
             for slot in range(5)]
    lanes = concat(*[slot_beats(grid) for grid in grids])
    length = 14 * SUBCARRIERS
    positions = [2 * length + 4, 2 * length + 4, 2 * length + 4, 2 * length]
    model = Combiner()
    model.run(lanes, [("flush", "fe_reset", positions)])

    # every lane resumes at slot 3, so no lane has a slot left over
    slots = [record["slot"] for record in model.passes]
    print("  passes at slots %s, beats left %s" % (slots, [len(beats) for beats in model._carry]))
    check(slots == [0, 1, 2, 3], "passes at slots %s" % slots)
    check(not any(model._carry), "beats left over after the last slot")


def test_flush_fresh_stream():
    # lanes 0 to 2 three beats past slot 2's start and lane 3 short of it,
    # then a fresh stream from a slot start on every lane
    grids = [[[(slot, n, k, 0) for k in range(4 * SUBCARRIERS)] for n in range(14)]
             for slot in range(3)]
    old = concat(*[slot_beats(grid) for grid in grids])
    length = 14 * SUBCARRIERS
    old = [beats[:2 * length + 4] for beats in old[:3]] + [old[3][:2 * length]]
    positions = [len(beats) for beats in old]
    fresh = concat(*[slot_beats(grid) for grid in grids])
    model = Combiner()
    model.run(concat(old, fresh), [("flush", "fe_reset", positions)])

    # every lane resumes at the fresh stream's first slot start
    slots = [record["slot"] for record in model.passes]
    print("  passes at slots %s, beats left %s" % (slots, [len(beats) for beats in model._carry]))
    check(slots == [0, 1, 2, 3, 4], "passes at slots %s" % slots)
    check(not any(model._carry), "beats left over after the last slot")


def test_later_first_touch():
    # entry 6 reuses entry 5's bank region, and its first slot ends symbol 5
    # after three subcarriers, so its next slot first touches the word of
    # subcarriers 4 and 5 in that row
    cfg = (pkt_state(5, 0, 0, 0, 0) + pkt_alloc(5, 0, 2, 4, 1, 1 << 3, 100)
           + pkt_state(6, 0, 0, 0, 0) + pkt_alloc(6, 0, 2, 4, 6, 1 << 3, 100))
    value = (4000, -800, 1200, 640)
    full = [[value] * 24 for _ in range(14)]
    short = [[value] * (12 if n == 5 else 24) for n in range(14)]
    grids = [full] * 6 + [short] + [full] * 3
    model, out = run_bundle(grids, cfg)

    # entry 6 sums slots 7 to 9 from j 3 on, and slots 6 to 9 below
    beats = {(beat["symbol"], beat["j"]): beat["lanes"][0] for beat in out
             if beat["entry"] == 6 and beat["kind"] == 0}
    three = tuple(3 * (part >> 2) for part in value)
    four = tuple(4 * (part >> 2) for part in value)
    print("  symbol 5 at j 2: %s, at j 4: %s" % (beats[(5, 2)], beats[(5, 4)]))
    check(all(beats[(5, j)] == three for j in (3, 4, 5)), "later first touch")
    check(all(beats[(5, j)] == four for j in (0, 1, 2)), "words reached by the first slot")


TESTS = [
    ("cordic", test_cordic),
    ("saturation", test_saturation),
    ("joint estimate", test_joint_estimate),
    ("coherent bundle", test_coherent_bundle),
    ("first slot", test_first_slot),
    ("doppler", test_doppler),
    ("flush realign", test_flush_realign),
    ("flush fresh stream", test_flush_fresh_stream),
    ("later first touch", test_later_first_touch),
]


def main():
    failures = 0
    for name, test in TESTS:
        print("test %s" % name)
        try:
            test()
        except TestFailure as failure:
            print("  FAIL %s" % failure)
            failures += 1
        except Exception as error:
            print("  FAIL %s: %s" % (type(error).__name__, error))
            failures += 1
        else:
            print("  pass")
    if failures:
        print("MODEL SELFTEST FAIL (%d of %d)" % (failures, len(TESTS)))
        return 1
    print("MODEL SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
