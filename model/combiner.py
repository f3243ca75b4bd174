"""Combiner reference model

Decisions
---------
- The flags on an egress beat are those that stood when the slot start beat of its slot was taken, after every packet before it and the pass of the slot before.
- The pass of slot S is applied right after the slot start beat of S, so bundle_lost and alloc_overflow appear on the beats of slot S + 1.
- Every packet takes effect at its tlast in lane-0 order, CLEAR and the alloc_range check included.
- Configuration beats on lanes 1 to 3 ahead of data beat i are handled before lane 0's beats ahead of data beat i.
- A packet longer or shorter than its type's length, or of unknown type, is dropped at its tlast with cfg_malformed.
- Every lane-0 data beat cuts an open packet (cfg_malformed), also while discarding.
- ALLOC (accepted), STATE and RELEASE count as a rewrite of the entry; GAINS, SLOTNUM and CLEAR do not.
- A report is applied whenever its entry was not rewritten, even if the entry has gone invalid since.
- The pass of S preloads for slot number S + 1 mod 1024; a SLOTNUM committed later does not change that.
- An entry active at its final position is invalidated by that pass, whether or not it got a context.
- An entry that gets no context (alloc_overflow) is neither started nor advanced.
- The differential term is formed by every DMRS beat at j > j0 whose beat before it was taken by the same context in the same symbol, first touch included.
- One set of touch marks stands for the marks of all four partitions, which see the same beat positions. The marks start clear.
- At a slot start, every context of that slot on its first pass clears the marks of its (15 - D) * W words from its base, modulo 1024.
- Every beat that a context takes marks its word. A beat is a first touch when its word is unmarked, or when it is the odd beat right behind its word's even beat in the same context and symbol and that even beat was a first touch.
- A first touch writes the whole word, so a half whose beat the context did not take is written as zero.
- Beats beyond 1024 in a symbol all carry j = 1023 and are processed like any other beat.
- The 40-bit correlation accumulators wrap.
- Events take effect after the configuration beats that precede data beat i in every lane.
- Event indices count lane 0's data beats from the start of the call, beats carried over included.
- A wake event without a pending or active sleep is ignored.
- Sleep and BIST are entered at the first distributed slot start after data beat i; that slot start is counted and discarded.
- Entering sleep invalidates every started entry and raises bundle_lost if any entry was started or any context is preloaded for the next slot, so a bundle whose final slot was preloaded but not run is reported as well. Entries not yet started are kept.
- BIST zeroes the memories when it is entered; packets in the BIST stretch are written afterwards.
- A state word zeroed by BIST counts as written.
- A core reset ends sleep and drops pending sleep, wake and BIST events.
- A flush event gives each lane's beats delivered before it; the model takes what the block can take from them, then drops the rest as the FIFO flush does.
- After a flush the lanes wait until each has a data beat at its head, taking configuration beats meanwhile. If every head is a slot start, every lane resumes there. Otherwise all four lanes resume at the first slot start that no lane had delivered before the flush, each lane discarding its data beats up to there. Each lane's slot starts are counted from the last slot start that the four lanes took or dropped together, since a fresh stream can leave the lanes' counts apart.
- A front-end reset or BIST that flushes an open packet drops it with cfg_malformed.
- Beats left over when one lane runs out are kept for the next call of run().
- There are 256 allocation entries, as the 8-bit entry field and the 256-word memories give.
"""

from collections import deque

from .arith import (PHASE_MASK, angle, pack, phase, rotate_parts, sat16,
                    unpack, wrap_signed)
from .packets import (CFG, SLOT_START, SYM_START, TYPE_ALLOC, TYPE_CLEAR,
                      TYPE_GAINS, TYPE_RELEASE, TYPE_SLOTNUM, TYPE_STATE)

ENTRIES = 256
BANK_WORDS = 1024

WRONG_LANE = 1 << 0
MALFORMED = 1 << 1
OVERFLOW = 1 << 2
MISALIGN = 1 << 3
RANGE = 1 << 4
BUNDLE_LOST = 1 << 5

PACKET_BEATS = {
    TYPE_ALLOC: 2,
    TYPE_STATE: 3,
    TYPE_GAINS: 1,
    TYPE_RELEASE: 1,
    TYPE_SLOTNUM: 1,
    TYPE_CLEAR: 1,
}

RUN = "run"
RESYNC = "resync"
SLEEP = "sleep"

ZERO = (0, 0, 0, 0)


class ModelError(Exception):
    """Raised when the stimulus breaks a rule the testbench must keep."""


def decode_alloc(word):
    """Split an allocation word into a dict of its fields."""
    dmrs = (word >> 33) & 0x3FFF
    return {
        "prb_first": word & 0x1FF,
        "prb_count": (word >> 9) & 0x1FF,
        "L": ((word >> 18) & 0x1F) + 1,
        "start": (word >> 23) & 0x3FF,
        "dmrs": dmrs,
        "D": bin(dmrs).count("1"),
        "base": (word >> 47) & 0x3FF,
    }


def decode_egress(beat):
    """Split an egress beat into a dict of label fields and lane samples."""
    tdata, tuser, tlast = beat
    return {
        "kind": tuser & 1,
        "symbol": (tuser >> 1) & 15,
        "j": (tuser >> 5) & 1023,
        "entry": (tuser >> 15) & 0xFF,
        "errors": (tuser >> 23) & 0x3F,
        "last": tlast,
        "lanes": [unpack(tdata >> (64 * lane)) for lane in range(4)],
    }


class Context:
    """One preloaded context of a slot, with its four lanes' sums."""

    def __init__(self, index, entry, state, alloc, pos, generation):
        self.index = index
        self.entry = entry
        self.theta = state[0]
        self.f = state[1]
        self.rho = state[3]
        self.first = pos == 0
        self.final = pos == alloc["L"] - 1
        self.sd = (alloc["L"] - 1).bit_length()
        self.se = (alloc["L"] * alloc["D"] - 1).bit_length()
        self.j0 = 3 * alloc["prb_first"]
        self.j1 = 3 * (alloc["prb_first"] + alloc["prb_count"]) - 1
        self.dmrs = alloc["dmrs"]
        self.width = (3 * alloc["prb_count"] + 1) // 2
        self.base = alloc["base"]
        self.region = (15 - alloc["D"]) * self.width
        self.je_base = (self.base + (14 - alloc["D"]) * self.width) % BANK_WORDS
        self.generation = generation

        # locate DMRS symbols and data rows
        dmrs_symbols = [n for n in range(14) if (self.dmrs >> n) & 1]
        self.last_dmrs = dmrs_symbols[-1]
        self.rows = [n - sum(1 for m in dmrs_symbols if m < n) for n in range(14)]

        # correlation I, Q, differential I, Q, correlation ref, differential ref
        self.sums = [[0, 0, 0, 0, False, False] for _ in range(4)]


class Combiner:
    """Bit-exact beat-level model of pusch_combiner.

    The model keeps its state between calls of run(), so a stream can be fed
    in pieces. Public state for checking: flags, slot, gains, valid,
    started, alloc_words, state_words, the touch marks touched and the pass
    log passes.
    """

    def __init__(self, allocs=8):
        """Model a block with allocs contexts a set, in its state after reset."""
        self.allocs = allocs
        self.memory = [[[ZERO, ZERO] for _ in range(BANK_WORDS)] for _ in range(4)]
        self.touched = [False] * BANK_WORDS
        self.alloc_words = [0] * ENTRIES
        self.state_words = [0] * ENTRIES
        self.state_written = [False] * ENTRIES
        self.passes = []
        self._carry = [[], [], [], []]
        self._slot_starts = [0, 0, 0, 0]
        self._common = [0, 0, 0, 0]
        self._reset_core()


    def _reset_core(self):
        self.flags = 0
        self.shown_flags = 0
        self.gains = {"kp": 2, "kf": 7, "kr": 12, "kt": 2}
        self.valid = [False] * ENTRIES
        self.started = [False] * ENTRIES
        self.generation = [0] * ENTRIES
        self.slot = None
        self._slotnum = None
        self._open = []
        self._clear_contexts()
        self._mode = RESYNC
        self._skip = [0, 0, 0, 0]
        self._examine = False
        self._sleep_after = None
        self._wake_at = None
        self._bist = False

    def _clear_contexts(self):
        self._previous = []
        self._current = []
        self._next = []
        self._symbol = 0
        self._subcarrier = 0
        self._last_beat = None


    def run(self, lanes, events=()):
        """Run the four lanes' ingress beats and return the egress beats.

        lanes holds four lists of (tdata, tuser, tlast). events holds
        ('fe_reset', i), ('core_reset', i), ('sleep', i), ('wake', k) and
        ('bist', i, k), where i and k count the data beats of each lane.
        Every event takes effect after the configuration beats ahead of
        data beat i. ('flush', kind, positions) applies kind ('fe_reset',
        'core_reset' or 'bist') once lane n has delivered exactly its first
        positions[n] beats, counted like i but with configuration beats, and
        the block has taken what it can of them. Flush events come in stream
        order. Each egress beat is (tdata, tuser, tlast), and the error flags
        in tuser are those that stood when the slot start beat of its slot
        was taken.
        """
        streams = [self._carry[lane] + list(lanes[lane]) for lane in range(4)]
        self._carry = [[], [], [], []]
        queues = [deque() for _ in range(4)]
        taken = [0, 0, 0, 0]
        pending = deque(sorted((event for event in events if event[0] != "flush"),
                               key=lambda event: event[1]))
        flushes = [event for event in events if event[0] == "flush"]
        egress = []

        # feed the beats delivered before each flush, then the rest
        cut = [0, 0, 0, 0]
        for flush in flushes + [None]:
            ends = flush[2] if flush else [len(stream) for stream in streams]
            for lane in range(4):
                if ends[lane] < cut[lane]:
                    raise ValueError("flush positions go back on lane %d" % lane)
                queues[lane].extend(streams[lane][cut[lane]:ends[lane]])
                cut[lane] = ends[lane]
            self._advance(queues, taken, pending, egress)
            if flush:
                self._flush(flush[1], queues, taken)

        self._carry = [list(queue) for queue in queues]
        return egress

    def _advance(self, queues, taken, pending, egress):
        while True:
            self._take_configuration(queues)
            if not all(queues):
                break

            # fire events due before lane 0's head
            while pending and pending[0][1] <= taken[0]:
                self._fire(pending.popleft())

            heads = [queue[0] for queue in queues]
            if self._mode == RUN:
                self._step_run(queues, heads, taken, egress)
            elif self._mode == RESYNC:
                self._step_resync(queues, heads, taken)
            else:
                self._step_sleep(queues, heads, taken)

    def _flush(self, kind, queues, taken):
        # let lanes still resynchronizing drop their beats ahead of the flush
        while self._mode == RESYNC and not self._examine:
            self._take_configuration(queues)
            dropping = [lane for lane in range(4)
                        if queues[lane] and self._resync_drops(lane, queues[lane][0])]
            if not dropping:
                break
            for lane in dropping:
                self._resync_pop(queues, lane, taken)

        # empty the FIFOs
        for lane in range(4):
            while queues[lane]:
                _, tuser, _ = queues[lane].popleft()
                if not tuser & CFG:
                    taken[lane] += 1
                    if tuser & SLOT_START:
                        self._slot_starts[lane] += 1
        if self._open and kind in ("fe_reset", "bist"):
            self.flags |= MALFORMED
        self._open = []

        if kind == "fe_reset":
            if self._mode == RUN:
                self._mode = RESYNC
        elif kind == "core_reset":
            self._reset_core()
        elif kind == "bist":
            self._bist = True
            self._enter_sleep()
            self._mode = RESYNC
        else:
            raise ValueError("unknown flush %r" % (kind,))
        self._realign()

    def _realign(self):
        """Hold the lanes until each has a data beat to examine at its head."""
        self._skip = [0, 0, 0, 0]
        self._examine = self._mode == RESYNC

    def _examine_heads(self, heads):
        """Resume at the heads when all are slot starts, else where no lane had been."""
        self._examine = False
        if not all(head[1] & SLOT_START for head in heads):
            lags = [count - common for count, common in zip(self._slot_starts, self._common)]
            self._skip = [max(lags) - lag for lag in lags]

    def _take_configuration(self, queues):
        busy = True
        while busy:
            busy = False
            for lane in (1, 2, 3):
                while queues[lane] and queues[lane][0][1] & CFG:
                    queues[lane].popleft()
                    self.flags |= WRONG_LANE
                    busy = True
            while queues[0] and queues[0][0][1] & CFG:
                tdata, _, tlast = queues[0].popleft()
                self._configuration_beat(tdata, tlast)
                busy = True

    def _pop_data(self, queues, lane, taken):
        beat = queues[lane].popleft()
        taken[lane] += 1
        if beat[1] & SLOT_START:
            self._slot_starts[lane] += 1
        if lane == 0 and self._open:
            self._open = []
            self.flags |= MALFORMED
        return beat

    def _fire(self, event):
        kind = event[0]
        if kind == "fe_reset":
            if self._mode == RUN:
                self._mode = RESYNC
            self._realign()
        elif kind == "core_reset":
            self._reset_core()
            self._realign()
        elif kind == "sleep":
            self._sleep_after = event[1]
        elif kind == "bist":
            self._sleep_after = event[1]
            self._wake_at = event[2]
            self._bist = True
        elif kind == "wake":
            if self._mode == SLEEP or self._sleep_after is not None:
                self._wake_at = event[1]
        else:
            raise ValueError("unknown event %r" % (kind,))

    def _step_run(self, queues, heads, taken, egress):
        marks = [head[1] & (SYM_START | SLOT_START) for head in heads]

        # check lane alignment
        if any(mark != marks[0] for mark in marks):
            self.flags |= MISALIGN
            self._mode = RESYNC
            return

        slot_start = bool(marks[0] & SLOT_START)
        if slot_start and self._sleep_after is not None and taken[0] > self._sleep_after:
            self._enter_sleep()
            return

        samples = [self._pop_data(queues, lane, taken)[0] for lane in range(4)]
        if slot_start:
            self._common = list(self._slot_starts)
            self._start_slot()
            self._symbol = 0
            self._subcarrier = 0
        elif marks[0] & SYM_START:
            self._symbol = min(self._symbol + 1, 15)
            self._subcarrier = 0
        else:
            self._subcarrier = min(self._subcarrier + 1, 1023)

        beat = self._process(samples)
        if beat is not None:
            egress.append(beat)
        if slot_start:
            self._pass()

    def _resync_drops(self, lane, head):
        return not head[1] & CFG and (not head[1] & SLOT_START or self._skip[lane] > 0)

    def _resync_pop(self, queues, lane, taken):
        if self._pop_data(queues, lane, taken)[1] & SLOT_START:
            self._skip[lane] -= 1

    def _step_resync(self, queues, heads, taken):
        if self._examine:
            self._examine_heads(heads)
        if not any(self._resync_drops(lane, heads[lane]) for lane in range(4)):
            self._mode = RUN
            return
        for lane in range(4):
            if self._resync_drops(lane, heads[lane]):
                self._resync_pop(queues, lane, taken)

    def _step_sleep(self, queues, heads, taken):
        if self._wake_at is not None and taken[0] >= self._wake_at:
            self._wake_at = None
            self._mode = RESYNC
            self._realign()
            return
        beats = [self._pop_data(queues, lane, taken) for lane in range(4)]
        if all(beat[1] & SLOT_START for beat in beats):
            self._common = list(self._slot_starts)
        if beats[0][1] & SLOT_START:
            self._count_slot()

    def _enter_sleep(self):
        self._sleep_after = None
        if not self._bist:
            self._drop_bundles()
        self.started = [False] * ENTRIES
        self._clear_contexts()
        if self._bist:
            self._bist = False
            self.valid = [False] * ENTRIES
            self.alloc_words = [0] * ENTRIES
            self.state_words = [0] * ENTRIES
            self.state_written = [True] * ENTRIES
        self._mode = SLEEP

    def _drop_bundles(self):
        lost = bool(self._next)
        for entry in range(ENTRIES):
            if self.valid[entry] and self.started[entry]:
                self.valid[entry] = False
                lost = True
        if lost:
            self.flags |= BUNDLE_LOST


    def _configuration_beat(self, tdata, tlast):
        self._open.append(tdata)
        if not tlast:
            return
        words = self._open
        self._open = []
        kind = words[0] >> 60
        if PACKET_BEATS.get(kind) != len(words):
            self.flags |= MALFORMED
            return
        self._commit(kind, (words[0] >> 52) & 0xFF, words)

    def _commit(self, kind, entry, words):
        header = words[0]
        if kind == TYPE_ALLOC:
            alloc = decode_alloc(words[1])
            width = (3 * alloc["prb_count"] + 1) // 2
            if (not 4 <= alloc["L"] <= 32
                    or not 1 <= alloc["D"] <= 3
                    or alloc["prb_count"] == 0
                    or 3 * (alloc["prb_first"] + alloc["prb_count"]) - 1 > 1023
                    or alloc["base"] + (15 - alloc["D"]) * width > BANK_WORDS):
                self.flags |= RANGE
                return
            self.alloc_words[entry] = words[1]
            self.valid[entry] = True
            self.started[entry] = False
            self.generation[entry] += 1
        elif kind == TYPE_STATE:
            self.state_words[entry] = words[1] | (words[2] << 64)
            self.state_written[entry] = True
            self.generation[entry] += 1
        elif kind == TYPE_GAINS:
            self.gains = {
                "kp": header & 15,
                "kf": (header >> 4) & 15,
                "kr": (header >> 8) & 15,
                "kt": (header >> 12) & 15,
            }
        elif kind == TYPE_RELEASE:
            self.valid[entry] = False
            self.generation[entry] += 1
        elif kind == TYPE_SLOTNUM:
            self._slotnum = header & 1023
        elif kind == TYPE_CLEAR:
            self.flags = 0


    def _count_slot(self):
        if self._slotnum is not None:
            self.slot = self._slotnum
            self._slotnum = None
        elif self.slot is None:
            self.slot = 0
        else:
            self.slot = (self.slot + 1) % 1024

    def _start_slot(self):
        self._count_slot()
        self.shown_flags = self.flags
        self._previous = self._current
        self._current = self._next
        self._next = []

        # clear the marks of the regions that start a bundle
        for context in self._current:
            if context.first:
                for offset in range(min(context.region, BANK_WORDS)):
                    self.touched[(context.base + offset) % BANK_WORDS] = False

    def state_fields(self, entry):
        """Return [theta, f, r, rho, upper 32 bits] of an entry's state word."""
        word = self.state_words[entry]
        fields = [(word >> (24 * index)) & PHASE_MASK for index in range(4)]
        return fields + [word >> 96]

    def _store_state(self, entry, fields):
        word = fields[4] << 96
        for index in range(4):
            word |= (fields[index] & PHASE_MASK) << (24 * index)
        self.state_words[entry] = word

    def _pass(self):
        record = {"slot": self.slot, "reports": [], "contexts": []}
        self.passes.append(record)

        # apply the reports of the previous slot
        for context in self._previous:
            if self.generation[context.entry] != context.generation:
                record["reports"].append({"entry": context.entry, "dropped": True})
                continue
            totals = [sum(lane_sums[index] for lane_sums in context.sums) for index in range(4)]
            ref_corr = any(lane_sums[4] for lane_sums in context.sums)
            ref_diff = any(lane_sums[5] for lane_sums in context.sums)
            fields = self.state_fields(context.entry)
            report = {"entry": context.entry, "dropped": False, "ref_corr": ref_corr,
                      "ref_diff": ref_diff, "sums": totals, "e_phi": None, "e_tau": None}
            if ref_corr:
                e_phi = angle(totals[0], totals[1])
                fields[0] += e_phi >> self.gains["kp"]
                fields[1] += e_phi >> self.gains["kf"]
                fields[2] += e_phi >> self.gains["kr"]
                report["e_phi"] = e_phi
            if ref_diff:
                e_tau = angle(totals[2], totals[3])
                fields[3] += e_tau >> (self.gains["kt"] + 2)
                report["e_tau"] = e_tau
            self._store_state(context.entry, fields)
            record["reports"].append(report)

        # preload the contexts of the next slot
        target = (self.slot + 1) % 1024
        self._next = []
        for entry in range(ENTRIES):
            if not self.valid[entry]:
                continue
            alloc = decode_alloc(self.alloc_words[entry])
            pos = (target - alloc["start"]) % 1024
            if pos >= alloc["L"]:
                continue
            if pos > 0 and not self.started[entry]:
                self.valid[entry] = False
                self.flags |= BUNDLE_LOST
                continue
            if pos == alloc["L"] - 1:
                self.valid[entry] = False
            if len(self._next) >= self.allocs:
                self.flags |= OVERFLOW
                continue
            if not self.state_written[entry]:
                raise ModelError("entry %d is active but its state word was never written" % entry)
            fields = self.state_fields(entry)
            context = Context(len(self._next), entry, fields, alloc, pos, self.generation[entry])
            self._next.append(context)
            if pos == 0:
                self.started[entry] = True
            record["contexts"].append({"index": context.index, "entry": entry, "pos": pos,
                                       "theta": context.theta, "f": context.f, "rho": context.rho})

            # advance the state by one slot
            fields[0] += 14 * fields[1]
            fields[1] += fields[2]
            self._store_state(entry, fields)


    def _process(self, samples):
        n = self._symbol
        j = self._subcarrier
        previous = self._last_beat
        self._last_beat = None
        if n > 13:
            return None
        context = None
        for candidate in self._current:
            if candidate.j0 <= j <= candidate.j1:
                context = candidate
                break
        if context is None:
            return None

        follows = previous is not None and previous[0] is context and previous[1] == n
        is_dmrs = bool((context.dmrs >> n) & 1)
        offset = j - context.j0
        half = offset & 1
        if is_dmrs:
            word = (context.je_base + offset // 2) % BANK_WORDS
            shift = context.se
        else:
            word = (context.base + context.rows[n] * context.width + offset // 2) % BANK_WORDS
            shift = context.sd
        first = not self.touched[word] or (half == 1 and follows and previous[3])
        self.touched[word] = True

        results = []
        derotated = []
        for lane in range(4):
            k = 4 * j + lane
            phi = phase(context.theta, context.f, context.rho, n, k)
            y = rotate_parts(unpack(samples[lane]), phi)
            derotated.append(y)
            contribution = tuple(value >> shift for value in y)
            memory = self.memory[lane]

            # read, add and write back the word half
            if first:
                old = ZERO
                if half == 0 or not follows:
                    memory[word] = [ZERO, ZERO]
            else:
                old = memory[word][half]
            new = tuple(sat16(a + b) for a, b in zip(old, contribution))
            memory[word][half] = new

            # correlate DMRS beats
            if is_dmrs:
                sums = context.sums[lane]
                if not first:
                    c_i, c_q = _product_sums(y, old)
                    sums[0] = wrap_signed(sums[0] + (c_i >> 10), 40)
                    sums[1] = wrap_signed(sums[1] + (c_q >> 10), 40)
                    sums[4] = True
                if j > context.j0 and follows:
                    d_i, d_q = _product_sums(y, previous[2][lane])
                    sums[2] = wrap_signed(sums[2] + (d_i >> 10), 40)
                    sums[3] = wrap_signed(sums[3] + (d_q >> 10), 40)
                    sums[5] = True

            results.append(new)

        self._last_beat = (context, n, derotated, first)

        # stream the final pass
        if not context.final:
            return None
        if is_dmrs and n != context.last_dmrs:
            return None
        tdata = 0
        for lane in range(4):
            tdata |= pack(results[lane]) << (64 * lane)
        tuser = (int(is_dmrs) | n << 1 | j << 5 | context.entry << 15 | self.shown_flags << 23)
        return (tdata, tuser, int(j == context.j1))


def _product_sums(y, h):
    """Return the sums over both ports of y times the conjugate of h."""
    total_i = 0
    total_q = 0
    for port in range(2):
        y_i, y_q = y[2 * port], y[2 * port + 1]
        h_i, h_q = h[2 * port], h[2 * port + 1]
        total_i += y_i * h_i + y_q * h_q
        total_q += y_q * h_i - y_i * h_q
    return total_i, total_q
