# Partition bank schedule check

import argparse
import itertools
import sys

BANKS = 4
WIDTHS = range(1, 9)
LIMIT = 5


class Access:
    """One word of a context in one symbol: its beats share one read and one write."""

    def __init__(self, word, bank, cycle, first_touch):
        self.word = word
        self.bank = bank
        self.cycle = cycle
        self.first_touch = first_touch
        self.issued = None


def context_words(key, prb_count, base_bank, offset=0):
    """Return (word, bank, beats) for each word of a context row."""
    subcarriers = 3 * prb_count
    words = []
    for index in range((subcarriers + 1) // 2):
        beats = 2 if 2 * index + 1 < subcarriers else 1
        position = offset + index
        words.append(((key, position), (base_bank + position) % BANKS, beats))
    return words


def build(symbols):
    """Lay the symbols' words out as beats, one a cycle, and return the accesses."""
    accesses = []
    cycle = 0
    for rows, gap in symbols:
        for words, first_touch in rows:
            for word, bank, beats in words:
                accesses.append(Access(word, bank, cycle, first_touch))
                cycle += beats
        cycle += gap
    return accesses


def schedule(accesses, latency):
    """Issue the reads and write-backs and return the statistics of one case."""
    reads = {}
    for access in accesses:
        if not access.first_touch:
            reads[access.cycle] = access.bank

    pending = [[] for _ in range(BANKS)]
    waiting = sorted(accesses, key=lambda access: access.cycle)
    next_write = 0
    depth = 0
    cycle = 0
    end = accesses[-1].cycle + 64
    while cycle <= end:
        # queue the write-backs that become ready
        while next_write < len(waiting) and waiting[next_write].cycle + latency <= cycle:
            pending[waiting[next_write].bank].append(waiting[next_write])
            next_write += 1
        depth = max(depth, max(len(queue) for queue in pending))

        # issue the oldest write of every bank without a read
        for bank in range(BANKS):
            if pending[bank] and reads.get(cycle) != bank:
                pending[bank].pop(0).issued = cycle
        cycle += 1

    lost = sum(1 for access in accesses if access.issued is None)
    worst = max(access.issued - access.cycle for access in accesses if access.issued is not None)

    # find re-reads that the bank cannot serve yet
    forward_gaps = []
    bypass_gaps = []
    last = {}
    for access in accesses:
        earlier = last.get(access.word)
        if earlier is not None and not access.first_touch:
            if earlier.issued is None or earlier.issued >= access.cycle:
                gap = access.cycle - earlier.cycle
                forward_gaps.append(gap)
                if gap < latency:
                    bypass_gaps.append(gap)
        last[access.word] = access
    return {
        "worst": worst,
        "depth": depth,
        "lost": lost,
        "forward": forward_gaps,
        "bypass": bypass_gaps,
    }


class Totals:
    def __init__(self, name):
        self.name = name
        self.cases = 0
        self.worst = 0
        self.worst_case = None
        self.depth = 0
        self.lost = 0
        self.forward = []
        self.bypass = []

    def add(self, result, label):
        self.cases += 1
        if result["worst"] > self.worst:
            self.worst = result["worst"]
            self.worst_case = label
        self.depth = max(self.depth, result["depth"])
        self.lost += result["lost"]
        if result["forward"]:
            self.forward = [min(self.forward + result["forward"]), max(self.forward + result["forward"])]
        if result["bypass"]:
            self.bypass = [min(self.bypass + result["bypass"]), max(self.bypass + result["bypass"])]

    def report(self):
        forward = "%d to %d" % tuple(self.forward) if self.forward else "none"
        bypass = "%d to %d" % tuple(self.bypass) if self.bypass else "none"
        print("%-34s %7d cases  latency %d  depth %d  lost %d  forward gap %s  before ready %s"
              % (self.name, self.cases, self.worst, self.depth, self.lost, forward, bypass))
        if self.worst_case is not None:
            print("%-34s worst case %s" % ("", self.worst_case))


def row_set(widths, banks, touches, next_row):
    """Rows of the contexts in one symbol and in the next one."""
    first = []
    second = []
    for index, (width, bank, touch) in enumerate(zip(widths, banks, touches)):
        first.append((context_words(index, width, bank), touch))
        offset = (3 * width + 1) // 2 if next_row else 0
        second.append((context_words(index, width, bank, offset), False))
    return first, second


def run_sequences(count, latency, gaps, touch_choices):
    totals = Totals("%d context(s) a symbol" % count)
    for widths in itertools.product(WIDTHS, repeat=count):
        for banks in itertools.product(range(BANKS), repeat=count):
            for touches in itertools.product(touch_choices, repeat=count):
                # one symbol alone
                first, _ = row_set(widths, banks, touches, False)
                label = "P %s banks %s first touch %s" % (widths, banks, touches)
                totals.add(schedule(build([(first, 0)]), latency), label)

                # into the next symbol, on the same words and on the next row
                for next_row in (False, True):
                    first, second = row_set(widths, banks, touches, next_row)
                    for gap in gaps:
                        case = "%s gap %d %s" % (label, gap, "next row" if next_row else "same row")
                        totals.add(schedule(build([(first, gap), (second, 0)]), latency), case)
    return totals


def run_overlaps(latency):
    totals = Totals("2 contexts, overlapping words")
    for width_a, width_b in itertools.product(WIDTHS, repeat=2):
        words_a = (3 * width_a + 1) // 2
        words_b = (3 * width_b + 1) // 2
        for bank in range(BANKS):
            for offset in range(-words_b, words_a + 1):
                rows = [
                    (context_words("a", width_a, bank), False),
                    (context_words("a", width_b, bank, offset), False),
                ]
                label = "P (%d, %d) bank %d offset %d" % (width_a, width_b, bank, offset)
                totals.add(schedule(build([(rows, 0), (rows, 0)]), latency), label)
    return totals


def run_short_symbols(latency):
    totals = Totals("short symbols of one context")
    for width in WIDTHS:
        for bank in range(BANKS):
            for repeats in range(2, 5):
                rows = [(context_words(0, width, bank), False)]
                label = "P %d bank %d, %d symbols" % (width, bank, repeats)
                totals.add(schedule(build([(rows, 0)] * repeats), latency), label)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Check the partition's bank port schedule.")
    parser.add_argument("--write-latency", type=int, default=3,
                        help="cycles from a read to its write-back being ready")
    args = parser.parse_args()
    latency = args.write_latency
    print("write-back ready %d cycles after the read, limit %d cycles" % (latency, LIMIT))

    groups = []
    for count, gaps, touches in ((1, (0, 1, 2), (False, True)),
                                 (2, (0, 1, 2), (False, True)),
                                 (3, (0,), (False,))):
        print("running %d context(s) a symbol" % count)
        sys.stdout.flush()
        groups.append(run_sequences(count, latency, gaps, touches))
        groups[-1].report()
    print("running overlapping words")
    groups.append(run_overlaps(latency))
    groups[-1].report()
    print("running short symbols")
    groups.append(run_short_symbols(latency))
    groups[-1].report()

    worst = max(group.worst for group in groups)
    depth = max(group.depth for group in groups)
    lost = sum(group.lost for group in groups)
    cases = sum(group.cases for group in groups)
    forward = [gap for group in groups for gap in group.forward]
    print("cases %d, largest write latency %d, largest pending writes a bank %d, lost %d"
          % (cases, worst, depth, lost))
    if forward:
        print("forwarding covers re-reads %d to %d cycles after the earlier read"
              % (min(forward), max(forward)))
    if worst > LIMIT or lost:
        print("SCHEDULE FAIL latency %d (limit %d), %d lost" % (worst, LIMIT, lost))
        return 1
    print("SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
