# Partition bank schedule check

import argparse
import itertools
import sys
import time

BANKS = 4
WORDS = 1024
LIMIT = 5
WINDOW = 5
READY = 2


class Beat:
    """A beat at the read stage: its context (None when it matches none) and its word."""

    __slots__ = ("context", "symbol", "word", "odd", "first")

    def __init__(self, context, symbol, word=0, odd=False, first=False):
        self.context = context
        self.symbol = symbol
        self.word = word
        self.odd = odd
        self.first = first


class Op:
    """One read-modify-write of a word, opened by the first beat that reaches it."""

    __slots__ = ("cycle", "word", "bank", "read", "issued")

    def __init__(self, cycle, word, read):
        self.cycle = cycle
        self.word = word
        self.bank = word % BANKS
        self.read = read
        self.issued = None


def operations(beats):
    """Split the beats into ops and decide their reads as the read stage does.

    An odd beat right behind the even beat of its word joins that beat's op.
    A beat that opens an op skips the read when an op of the last WINDOW
    cycles holds its word, and a first touch writes without a read unless it
    is an odd beat whose even beat went ahead in an op of its own. Only the
    first beat that reaches a word can be its first touch, because that beat
    marks the word.
    """
    ops = []
    last = None
    previous = None
    marked = set()
    for cycle, beat in enumerate(beats):
        if beat is None:
            previous = None
            continue
        hit = beat.context is not None
        follows = (hit and last is not None and last.context == beat.context
                   and last.symbol == beat.symbol)
        paired = (follows and beat.odd and previous is not None
                  and previous.context is not None and not previous.odd)
        fresh = hit and beat.first and beat.word not in marked
        if hit:
            marked.add(beat.word)
        if hit and not paired:
            ahead = any(op.word == beat.word for op in ops[-WINDOW:] if op.cycle >= cycle - WINDOW)
            first = fresh and not (beat.odd and follows)
            ops.append(Op(cycle, beat.word, not ahead and not first))
        last = beat
        previous = beat
    return ops


def schedule(ops, ready, limit=LIMIT):
    """Issue the write-backs and return the faults, the worst latency and the deepest bank queue.

    A write-back waits from ready cycles after its read. In every cycle each
    bank without a read issues its oldest waiting write, and a write still
    waiting limit cycles after its read is lost.
    """
    reads = {op.cycle: op.bank for op in ops if op.read}
    queues = [[] for _ in range(BANKS)]
    faults = []
    depth = 0
    arriving = 0
    cycle = 0
    while arriving < len(ops) or any(queues):
        while arriving < len(ops) and ops[arriving].cycle + ready <= cycle:
            queues[ops[arriving].bank].append(ops[arriving])
            arriving += 1
        for bank, queue in enumerate(queues):
            depth = max(depth, len(queue))
            if queue and reads.get(cycle) != bank:
                queue.pop(0).issued = cycle
            if queue and queue[0].cycle + limit <= cycle:
                lost = queue.pop(0)
                faults.append("write-back of word %d read at cycle %d lost" % (lost.word, lost.cycle))
        cycle += 1

    # every read sees the writes of the ops it does not take from the window
    latest = {}
    for op in ops:
        earlier = latest.get(op.word)
        if earlier is not None and earlier.issued is not None:
            if op.read and earlier.cycle < op.cycle - WINDOW and earlier.issued >= op.cycle:
                faults.append("read of word %d at cycle %d ahead of its write" % (op.word, op.cycle))
            if op.issued is not None and earlier.issued >= op.issued:
                faults.append("writes of word %d out of order" % op.word)
        latest[op.word] = op
    worst = max((op.issued - op.cycle for op in ops if op.issued is not None), default=0)
    return faults, worst, depth


def owner(layout, subcarrier):
    """Return the lowest context that covers the lane subcarrier, with its offset in the row."""
    for index, (first_prb, prbs) in enumerate(layout):
        if first_prb <= subcarrier // 3 < first_prb + prbs:
            return index, subcarrier - 3 * first_prb
    return None, 0


def beats_of(layout, symbols, gaps=()):
    """Lay the symbols out as beats, one a cycle, with empty cycles before some beats.

    A symbol is its length and, for every context, the word that starts its
    row and whether its words are unmarked: True or False for the whole row,
    or the offsets of the unmarked words in the row. A gap is the index of a
    beat in the stream and the empty cycles ahead of it.
    """
    stretches = dict(gaps)
    beats = []
    count = 0
    for number, (length, rows) in enumerate(symbols):
        for subcarrier in range(length):
            beats.extend([None] * stretches.get(count, 0))
            count += 1
            context, offset = owner(layout, subcarrier)
            if context is None:
                beats.append(Beat(None, number))
            else:
                start, first = rows[context]
                if not isinstance(first, bool):
                    first = offset // 2 in first
                beats.append(Beat(context, number, (start + offset // 2) % WORDS,
                                  offset % 2 == 1, first))
    return beats


def row_words(prbs):
    return (3 * prbs + 1) // 2


def layouts(count, span):
    """Every order of count contexts within span PRBs, one for each distinct visible map."""
    intervals = [(first, prbs) for first in range(span) for prbs in range(1, span - first + 1)]
    seen = set()
    for layout in itertools.product(intervals, repeat=count):
        visible = tuple(owner(layout, 3 * prb) for prb in range(span))
        if len({context for context, _ in visible if context is not None}) < count:
            continue
        if visible not in seen:
            seen.add(visible)
            yield layout


class Totals:
    """Cases, worst latency, deepest bank queue and faults of one group."""

    def __init__(self, name):
        self.name = name
        self.cases = 0
        self.worst = 0
        self.depth = 0
        self.failures = 0
        self.first_failure = None

    def add(self, beats, timing, label, *values):
        faults, worst, depth = schedule(operations(beats), *timing)
        self.cases += 1
        self.worst = max(self.worst, worst)
        self.depth = max(self.depth, depth)
        if faults:
            self.failures += 1
            if self.first_failure is None:
                self.first_failure = "%s: %s" % (label % values, faults[0])

    def report(self, seconds):
        print("%-34s %7d cases  latency %d  depth %d  failing %d  (%.1f s)"
              % (self.name, self.cases, self.worst, self.depth, self.failures, seconds))
        if self.first_failure:
            print("    first failing case: %s" % self.first_failure)
        sys.stdout.flush()


def head_contexts(layout):
    """Contexts seen in the first two PRBs of a symbol, where the next symbol meets the last."""
    return sorted({owner(layout, subcarrier)[0] for subcarrier in range(6)} - {None})


def row_starts(count, phases):
    """Rows of count contexts far apart, the first at bank 0 and the others at the given banks."""
    return [100 * context + ([0] + list(phases))[context] for context in range(count)]


def run_cut_symbols(timing, count, span):
    """Symbols cut by lower contexts and ending anywhere, into short next symbols.

    Every beat reads here. A first touch or a re-read inside the window only
    takes reads away, which never delays a write-back, so the groups below
    vary them on fewer layouts.
    """
    totals = Totals("%d context(s), cut symbols" % count)
    for layout in layouts(count, span):
        head = head_contexts(layout)
        for phases in itertools.product(range(BANKS), repeat=count - 1):
            rows = [(start, False) for start in row_starts(count, phases)]
            for next_phases in itertools.product(range(BANKS), repeat=len(head)):
                following = list(rows)
                for context, phase in zip(head, next_phases):
                    following[context] = (1000 + 10 * context + phase, False)
                # the symbol after a short one takes the next data rows
                after = [((start + row_words(layout[context][1])) % WORDS, False)
                         for context, (start, _) in enumerate(following)]
                for length in range(3, 3 * span + 1):
                    for next_length in range(3, 7):
                        symbols = [(length, rows), (next_length, following)]
                        if next_length < 6:
                            symbols.append((6, after))
                        totals.add(beats_of(layout, symbols), timing,
                                   "layout %s rows %s then %s, lengths %s",
                                   layout, [start for start, _ in rows],
                                   [start for start, _ in following], [n for n, _ in symbols])
    return totals


def run_touches(timing, count):
    """First touches, and the joint-estimate row or the next data row in the next symbol."""
    totals = Totals("%d context(s), touches" % count)
    touches = list(itertools.product((False, True), repeat=2))
    for layout in layouts(count, 4):
        for phases in itertools.product(range(BANKS), repeat=count - 1):
            starts = row_starts(count, phases)
            for kinds in itertools.product(("same row", "next row"), repeat=count):
                following = [start if kind == "same row" else start + row_words(layout[context][1])
                             for context, (start, kind) in enumerate(zip(starts, kinds))]
                for firsts in itertools.product(touches, repeat=count):
                    rows = [(start, first) for start, (first, _) in zip(starts, firsts)]
                    next_rows = [(start, first) for start, (_, first) in zip(following, firsts)]
                    for length in range(3, 13):
                        totals.add(beats_of(layout, [(length, rows), (6, next_rows)]), timing,
                                   "layout %s rows %s, %s, first touches %s, length %d",
                                   layout, starts, kinds, firsts, length)
    return totals


def unmarked_words(width):
    """Unmarked words of a row in a later pass: none, all, a head, a tail or a middle stretch.

    A later pass finds a word unmarked when no beat reached it since its
    region was cleared: beyond the end of a short symbol, under a lower
    context, or after another bundle's first pass cleared an overlapping
    region.
    """
    half = max(width // 2, 1)
    stretches = {(0, 0), (0, width), (0, half), (half, width), (0, 1), (width - 1, width)}
    if width > 2:
        stretches.add((1, width - 1))
    return sorted(frozenset(range(low, high)) for low, high in stretches)


def run_later_touches(timing, count, lengths):
    """First touches on some words of a row in any pass, beside read-modify-writes of the others."""
    totals = Totals("%d context(s), later first touches" % count)
    for layout in layouts(count, 4):
        choices = [unmarked_words(row_words(prbs)) for _, prbs in layout]
        for phases in itertools.product(range(BANKS), repeat=count - 1):
            starts = row_starts(count, phases)
            for unmarked in itertools.product(*choices):
                rows = list(zip(starts, unmarked))
                nexts = {
                    "same row": rows,
                    "next row alike": [(start + row_words(prbs), words)
                                       for (start, words), (_, prbs) in zip(rows, layout)],
                    "next row marked": [(start + row_words(prbs), False)
                                        for start, (_, prbs) in zip(starts, layout)],
                    "next row unmarked": [(start + row_words(prbs), True)
                                          for start, (_, prbs) in zip(starts, layout)],
                }
                for kind, next_rows in nexts.items():
                    for length in lengths:
                        totals.add(beats_of(layout, [(length, rows), (6, next_rows)]), timing,
                                   "layout %s rows %s, unmarked words %s, %s, length %d",
                                   layout, starts, [sorted(words) for words in unmarked], kind, length)
    return totals


def run_gaps(timing, count, variants):
    """Empty cycles of 1 to 5 anywhere in a symbol and the next one, splitting words."""
    totals = Totals("%d context(s), gaps" % count)
    for layout in layouts(count, 4):
        for phases in itertools.product(range(BANKS), repeat=count - 1):
            starts = row_starts(count, phases)
            for first, kind in variants:
                rows = [(start, first) for start in starts]
                following = [(start if kind == "same row" else start + row_words(layout[context][1]), False)
                             for context, start in enumerate(starts)]
                for length in range(3, 13):
                    for position in range(1, length + 6):
                        for stretch in range(1, 6):
                            beats = beats_of(layout, [(length, rows), (6, following)], [(position, stretch)])
                            totals.add(beats, timing,
                                       "layout %s rows %s, %s, first touch %s, length %d, %d empty before beat %d",
                                       layout, starts, kind, first, length, stretch, position)
    return totals


def run_shared_words(timing):
    """Two contexts whose rows share words, over three symbols on the same rows."""
    totals = Totals("2 contexts, shared words")
    for layout in layouts(2, 4):
        for shift in range(-6, 7):
            rows = [(0, False), (shift % WORDS, False)]
            for length in range(3, 13):
                totals.add(beats_of(layout, [(length, rows), (length, rows), (6, rows)]), timing,
                           "layout %s second row at word %d, length %d", layout, shift, length)
    return totals


def run_short_symbols(timing, count):
    """Three symbols of 3 to 5 subcarriers in a row, every row at any bank."""
    totals = Totals("%d context(s), short symbols" % count)
    for layout in layouts(count, 2):
        for phases in itertools.product(range(BANKS), repeat=3 * count - 1):
            starts = [0] + [10 * place + phase for place, phase in enumerate(phases, 1)]
            rows = [[(starts[count * number + context], False) for context in range(count)]
                    for number in range(3)]
            for lengths in itertools.product(range(3, 6), repeat=3):
                symbols = list(zip(lengths, rows)) + [(6, rows[0])]
                totals.add(beats_of(layout, symbols), timing,
                           "layout %s rows %s, lengths %s", layout, starts, lengths)
    return totals


def run_four_entries(timing):
    """Entries 10 to 13 on lane subcarriers 3-5, 6-11, 0-8 and 0-5, symbols 3 and 4 of a slot."""
    totals = Totals("4 entries, symbol of 7")
    layout = [(1, 1), (2, 2), (0, 3), (0, 2)]
    rows = [(6, False), (139, False), (270, False), (390, False)]
    following = [(8, False), (142, False), (275, False), (393, False)]
    totals.add(beats_of(layout, [(7, rows), (12, following)]), timing, "entries 10 to 13")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Check the partition's bank port schedule.")
    parser.add_argument("--ready", type=int, default=READY,
                        help="cycles from a read until its write-back may be issued")
    parser.add_argument("--limit", type=int, default=LIMIT,
                        help="cycles from a read until its waiting write-back is lost")
    args = parser.parse_args()
    print("write-back issued from %d to %d cycles after its read, forwarding over %d cycles"
          % (args.ready, args.limit, WINDOW))
    sys.stdout.flush()

    every = [(first, kind) for first in (False, True) for kind in ("same row", "next row")]
    runs = [(run_four_entries, ()),
            (run_cut_symbols, (1, 8)),
            (run_cut_symbols, (2, 4)),
            (run_cut_symbols, (3, 3)),
            (run_touches, (1,)),
            (run_touches, (2,)),
            (run_later_touches, (1, range(3, 13))),
            (run_later_touches, (2, (3, 4, 5, 7, 9, 12))),
            (run_gaps, (1, every)),
            (run_gaps, (2, [(False, "next row")])),
            (run_shared_words, ()),
            (run_short_symbols, (1,)),
            (run_short_symbols, (2,))]
    groups = []
    for function, arguments in runs:
        start = time.time()
        groups.append(function((args.ready, args.limit), *arguments))
        groups[-1].report(time.time() - start)

    cases = sum(group.cases for group in groups)
    failures = sum(group.failures for group in groups)
    worst = max(group.worst for group in groups)
    depth = max(group.depth for group in groups)
    print("cases %d, largest write latency %d, most write-backs waiting on a bank %d, failing %d"
          % (cases, worst, depth, failures))
    if failures or worst > args.limit:
        print("SCHEDULE FAIL")
        return 1
    print("SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
