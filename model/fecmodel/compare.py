# =============================================================================
# compare.py
# Line capture check against the model
# =============================================================================

import argparse
import bisect
import copy
import sys
import time
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

from .code import ROW, T_VALUES, encode_block, info_columns, parity_of_words
from .codewords import CodewordCount, check_channel
from .frame import (ALIGNMENT_WORD, HEADER_BITS, ROWS, STATUS_FLUSH, STATUS_REFUSED, Prbs31,
                    bits_to_int, crc32, header_bits, header_row, int_to_bits, parse_header,
                    payload_columns)
from .interleave import (CYCLE_BITS, D, LANES, SEGMENT, deinterleave_partial,
                         interleave, line_start_bits)
from .link import CELL_BITS
from .linefile import FormatError, read_cell_file, read_line_file
from .prbs import TAPS, Generator, name as pattern_name, sequence
from .receive import training_cycles
from .transmit import CHANNELS, COUNTDOWN_START, SLOTS_PER_BLOCK

HEADER_SEGMENTS = 8
HEADER_CONSTANT_SEGMENTS = 3
HEADER_CONSTANT_COLUMNS = 48
CRC_COLUMN = 96
MINIMUM_SEEN = 8
SHOW = 20

# a lane test starts where the first 64 bits after a slot boundary show a[0]
# onwards with at most four wrong
START_BITS = 64
START_ERRORS = 4
START_CANDIDATES = 8
NEARBY_CELLS = 64

# Rate request timing of the functional specification, section 4.3, in line
# cycles. The testbench writes a rate request event when the select gap after
# the REQUEST frame ends, REQUEST_EVENT_DELAY after the chip select rose, and
# the request reaches the framer REQUEST_ARRIVAL after the select rose. In
# steady running the header of block k is built HEADER_LEAD before slot 1024k
# leaves lane 0. After a core start the framer runs ahead of the line until
# the encoders hold three blocks: header 0 is built START_LEAD before slot 0
# leaves, block 0 takes FIRST_BLOCK core cycles and each later block
# NEXT_BLOCK. Every block may take up to FRAMER_STALLS core cycles more for
# data row words that reach the framer late. The capture places events and
# slots to within CAPTURE_MARGIN.
REQUEST_EVENT = "rate_request"
REQUEST_EVENT_DELAY = 240
REQUEST_ARRIVAL = (12.3, 21.7)
CORE_CYCLE = 5 / 3
FRAMER_STALLS = 108
HEADER_LEAD = (9168.7 - FRAMER_STALLS * CORE_CYCLE, 9170.3)
START_LEAD = (4107, 4111)
FIRST_BLOCK = (2049, 2049 + FRAMER_STALLS)
NEXT_BLOCK = (2093, 2093 + FRAMER_STALLS)
CAPTURE_MARGIN = 2

# A core restart undoes the last change of a channel while the line has not
# passed slot 1024k + c + UNDO_SLOT, k being the block of the change's
# countdown 0 header. The capture holds the slots that reached the pins,
# three fewer than the line had decided in the top-level runs, and the line
# stops up to 10 slots past the count that the core saw, so a stop from
# UNDO_EARLY slots before the limit to UNDO_LATE slots after it may go
# either way.
UNDO_SLOT = 990
UNDO_EARLY = 5
UNDO_LATE = 12

# -----------------------------------------------------------------------------
# Delivered cells
# -----------------------------------------------------------------------------

class CellMatcher:
    """Finds one channel's delivered stream in its sent cells, in order."""

    def __init__(self, channel, sent):
        self.channel = channel
        self.sent = sent
        self.index = {}
        for i, cell in enumerate(sent):
            self.index.setdefault(np.packbits(cell.bits).tobytes(), []).append(i)
        self.bits = (np.stack([cell.bits for cell in sent]) if sent
                     else np.zeros((0, CELL_BITS), dtype=np.uint8))
        self.last = -1
        self.delivered = 0
        self.gaps = []
        self.errors = []
        self.payload = PayloadCount()
        self.new_segment(None)

    def new_segment(self, segment):
        self.segment = segment
        self.chunk = []
        self.chunk_mask = []
        self.chunk_length = 0
        self.chunk_block = None
        self.previous_block = None
        self.first_in_segment = True
        self.flush_blocks = []
        self.unresolved = []
        self.partial = None
        self.closed = False
        self.last_header = -1
        self.expected = []
        self.replay = None

    def _where(self, block):
        return f"segment {self.segment} block {block}"

    def probe_copy(self):
        """A copy that a trial run of a segment can change without touching this one."""
        twin = copy.copy(self)
        twin.gaps = list(self.gaps)
        twin.errors = list(self.errors)
        twin.payload = copy.deepcopy(self.payload)
        return twin

    def note_header(self, block, header):
        if header.status & STATUS_FLUSH:
            self.flush_blocks.append(block)

    def _accept(self, i, block):
        gap = i - self.last - 1
        if gap > 0:
            if self.first_in_segment:
                self.gaps.append((self.segment, block, gap, "line start"))
            else:
                self.unresolved.append((self.previous_block, block, gap, i))
        self.last = i
        self.first_in_segment = False
        self.previous_block = block
        self.delivered += 1

    def end_segment(self, last_header):
        """Judge the gaps of this segment once its headers are known.

        The first header after a flush can follow the first bits of the new
        epoch, so a gap between cells starting in blocks a and b needs a
        flush flag in a header of blocks a to b + 1.
        """
        for first, block, gap, i in self.unresolved:
            if any(first <= b <= block + 1 for b in self.flush_blocks):
                self.gaps.append((self.segment, block, gap, "flush"))
            elif block + 1 > last_header:
                self.gaps.append((self.segment, block, gap, "unchecked"))
            else:
                self.gaps.append((self.segment, block, gap, None))
                self.errors.append(
                    f"channel {self.channel} segment {self.segment} block {block}: {gap} sent cell(s) "
                    f"missing before cell {self._describe(i)} and no header of blocks {first} to "
                    f"{block + 1} reports a flush")
        self.unresolved = []

    def _describe(self, i):
        cell = self.sent[i]
        return f"#{i} (epoch {cell.epoch} sequence {cell.sequence})"

    def feed(self, bits, block, seen=None):
        """Add the payload of a data row that is on all lanes, seen marking the bits not hidden by a lane test."""
        if self.chunk_length == 0:
            self.chunk_block = block
        self.chunk.append(bits)
        self.chunk_mask.append(np.ones(len(bits), dtype=bool) if seen is None else seen)
        self.chunk_length += len(bits)
        if self.chunk_length < CELL_BITS:
            return
        joined = np.concatenate(self.chunk)
        joined_mask = np.concatenate(self.chunk_mask)
        whole, rest = joined[:CELL_BITS], joined[CELL_BITS:]
        self._match(whole, self.chunk_block, joined_mask[:CELL_BITS])
        self.chunk = [rest] if len(rest) else []
        self.chunk_mask = [joined_mask[CELL_BITS:]] if len(rest) else []
        self.chunk_length = len(rest)
        self.chunk_block = block

    def _agreeing(self, bits, seen, first, stop):
        """Sent cells in first .. stop - 1 whose leading bits agree with bits where seen."""
        stop = min(stop, len(self.sent))
        if first >= stop:
            return np.zeros(0, dtype=np.int64)
        width = len(bits)
        differ = (self.bits[first:stop, :width] != bits) & seen
        return first + np.flatnonzero(~differ.any(axis=1))

    def _match(self, whole, block, seen=None):
        if seen is not None and not seen.all():
            self._match_hidden(whole, block, seen)
            return
        candidates = self.index.get(np.packbits(whole).tobytes(), [])
        position = bisect.bisect_right(candidates, self.last)
        if position < len(candidates):
            self._accept(candidates[position], block)
            self.expected.append(self.sent[candidates[position]].bits)
            return
        if candidates:
            self.errors.append(f"channel {self.channel} {self._where(block)}: delivered cell repeats "
                               f"sent cell {self._describe(candidates[-1])}, duplicate or out of order")
            self.expected.append(whole)
        else:
            # take it as the next sent cell corrupted, so the bad bits show in the lane compare
            self.errors.append(f"channel {self.channel} {self._where(block)}: delivered cell "
                               f"matches no sent cell")
            following = self.last + 1
            if following < len(self.sent):
                self.expected.append(self.sent[following].bits)
                self.last = following
            else:
                self.expected.append(whole)
        self.first_in_segment = False
        self.previous_block = block

    def _match_hidden(self, whole, block, seen):
        """A cell with bits hidden by a lane test, matched on the bits seen."""
        found = self._agreeing(whole, seen, self.last + 1, self.last + 1 + NEARBY_CELLS)
        if not len(found):
            found = self._agreeing(whole, seen, self.last + 1 + NEARBY_CELLS, len(self.sent))
        if len(found):
            self._accept(int(found[0]), block)
            self.expected.append(self.sent[int(found[0])].bits)
            return
        earlier = self._agreeing(whole, seen, 0, self.last + 1)
        if len(earlier):
            self.errors.append(f"channel {self.channel} {self._where(block)}: delivered cell repeats "
                               f"sent cell {self._describe(int(earlier[-1]))}, duplicate or out of order")
            self.expected.append(self.sent[int(earlier[-1])].bits)
        else:
            self.errors.append(f"channel {self.channel} {self._where(block)}: delivered cell "
                               f"matches no sent cell")
            following = self.last + 1
            if following < len(self.sent):
                self.expected.append(self.sent[following].bits)
                self.last = following
            else:
                self.expected.append(whole)
        self.first_in_segment = False
        self.previous_block = block

    def close_observed(self):
        """End of the rows on all lanes: place a partial cell and set up prediction."""
        if self.closed:
            return
        self.closed = True
        if self.chunk_length == 0:
            self.partial = (self.last + 1, 0)
            return
        head = np.concatenate(self.chunk)
        seen = np.concatenate(self.chunk_mask)
        found = self._agreeing(head, seen, self.last + 1, len(self.sent))
        if len(found):
            i = int(found[0])
            self._accept(i, self.chunk_block)
            self.delivered -= 1
            self.partial = (i, len(head))
            self.expected.append(self.sent[i].bits[:len(head)])
            return
        self.expected.append(head)
        self.errors.append(f"channel {self.channel} {self._where(self.chunk_block)}: last "
                           f"{len(head)} delivered bits start no later sent cell")

    def replay_take(self, width):
        """Expected client bits of the next data row on all lanes, from the sent cells."""
        if self.replay is None:
            self.replay = (np.concatenate(self.expected) if self.expected else np.zeros(0, np.uint8), 0)
        stream, position = self.replay
        self.replay = (stream, position + width)
        return stream[position:position + width]

    def predict(self, width, advance=True, jump=False, block=None):
        """Next client bits of a row only partly on the line, or None.

        Without jump no cell is lost. With jump the begun cell ends and the
        stream goes on at the first cell of the next epoch, as after a flush.
        """
        if self.partial is None:
            return None
        i, offset = self.partial
        if jump:
            begun = i if offset else i - 1
            if begun < 0:
                return None
            natural = begun + 1
            target = next((j for j in range(natural, len(self.sent))
                           if self.sent[j].epoch != self.sent[begun].epoch and self.sent[j].sequence == 0),
                          None)
            crossing = offset == 0 or offset == CELL_BITS or CELL_BITS - offset < width
            if target is None or target == natural or not crossing:
                return None

        pieces, need = [], width
        while need:
            if offset == CELL_BITS:
                i, offset = i + 1, 0
            if jump and offset == 0 and i == natural:
                i = target
                if advance:
                    self.gaps.append((self.segment, block, target - natural, "partly seen rows"))
            if i >= len(self.sent):
                return None
            take = min(need, CELL_BITS - offset)
            pieces.append(self.sent[i].bits[offset:offset + take])
            need -= take
            offset += take
        if advance:
            self.partial = (i, offset)
        return np.concatenate(pieces)


# -----------------------------------------------------------------------------
# Header rule
# -----------------------------------------------------------------------------

def check_header(header, channel, block, previous, max_t):
    problems = []
    if header.alignment != ALIGNMENT_WORD:
        problems.append(f"alignment word {header.alignment:08X}")
    if not header.crc_ok:
        problems.append(f"CRC {header.crc:08X} wrong")
    if header.channel != channel:
        problems.append(f"channel field {header.channel}")
    if header.block != block & 0xFFFF:
        problems.append(f"block counter {header.block}")
    if header.reserved:
        problems.append("columns 79-95 not zero")
    if header.status & 0xF8:
        problems.append(f"status {header.status:02X} has reserved bits set")
    if not 2 <= header.t <= max_t:
        problems.append(f"t = {header.t}")
    if not 2 <= header.pending_t <= max_t:
        problems.append(f"pending t = {header.pending_t}")
    if header.countdown > COUNTDOWN_START:
        problems.append(f"countdown = {header.countdown}")
    if header.countdown == 0 and header.pending_t != header.t:
        problems.append(f"countdown 0 with pending t {header.pending_t} and t {header.t}")

    if previous is None:
        if header.countdown not in (0, COUNTDOWN_START):
            problems.append(f"first block shows countdown {header.countdown}")
        return problems

    if previous.countdown > 0:
        expected_t = previous.pending_t if previous.countdown == 1 else previous.t
        if header.countdown != previous.countdown - 1:
            problems.append(f"countdown {header.countdown} after {previous.countdown}")
        if header.pending_t != previous.pending_t:
            problems.append(f"pending t changed from {previous.pending_t} to {header.pending_t} during a countdown")
        if header.t != expected_t:
            problems.append(f"t = {header.t}, expected {expected_t} by the countdown")
    else:
        if header.countdown not in (0, COUNTDOWN_START):
            problems.append(f"countdown {header.countdown} after 0")
        if header.t != previous.t:
            problems.append(f"t changed from {previous.t} to {header.t} without a countdown")

    flushed = bool(header.status & STATUS_FLUSH)
    if flushed != (header.epoch != previous.epoch):
        problems.append(f"epoch {previous.epoch} -> {header.epoch} with flush flag {int(flushed)}")
    return problems


# -----------------------------------------------------------------------------
# Header hidden in part
# -----------------------------------------------------------------------------

def _crc_effects():
    zero = crc32(np.zeros(CRC_COLUMN, dtype=np.uint8))
    effects = []
    for j in range(CRC_COLUMN):
        unit = np.zeros(CRC_COLUMN, dtype=np.uint8)
        unit[j] = 1
        effects.append(crc32(unit) ^ zero)
    return effects


CRC_EFFECTS = _crc_effects()


def solve_gf2(vectors, target):
    """x with the XOR of vectors[j] over x_j = 1 equal to target, or None if there is no single one."""
    basis = []
    for j, vector in enumerate(vectors):
        combination = 1 << j
        for pivot, base, base_combination in basis:
            if vector >> pivot & 1:
                vector ^= base
                combination ^= base_combination
        if vector == 0:
            return None
        basis.append((vector.bit_length() - 1, vector, combination))
    solution = 0
    for pivot, base, base_combination in basis:
        if target >> pivot & 1:
            target ^= base
            solution ^= base_combination
    return solution if target == 0 else None


def recover_header(row, seen, channel, block):
    """Header columns 0 .. 127 of a row whose hidden segments a lane test replaced, or None.

    Columns 0 to 47 follow from the channel and block. Hidden field
    columns are solved from the CRC bits that were seen, and the CRC is
    then recomputed, so a wrong CRC on the line shows in the lane compare.
    """
    bits = np.array(row[:HEADER_BITS], dtype=np.uint8)
    columns = np.repeat(np.asarray(seen[:HEADER_SEGMENTS], dtype=bool), SEGMENT)
    constant = np.arange(HEADER_BITS) < HEADER_CONSTANT_COLUMNS
    known = header_bits(channel, block, 2, 2, 0, 0, 0)
    bits[constant & ~columns] = known[constant & ~columns]
    columns |= constant

    unknown = np.flatnonzero(~columns[:CRC_COLUMN])
    if len(unknown):
        bits[unknown] = 0
        crc_seen = bits_to_int(columns[CRC_COLUMN:])
        target = (bits_to_int(bits[CRC_COLUMN:]) ^ crc32(bits[:CRC_COLUMN])) & crc_seen
        solution = solve_gf2([CRC_EFFECTS[j] & crc_seen for j in unknown], target)
        if solution is None:
            return None
        bits[unknown] = (solution >> np.arange(len(unknown))) & 1
    bits[CRC_COLUMN:] = int_to_bits(crc32(bits[:CRC_COLUMN]), 32)
    return bits


# -----------------------------------------------------------------------------
# Line lane tests
# -----------------------------------------------------------------------------

@dataclass
class LaneTest:
    """One --lane-test window, cycles as numbered in the line file."""
    lane: int
    pattern: int
    invert: int
    first_cycle: int
    last_cycle: int
    stretches: list = field(default_factory=list)

    @classmethod
    def parse(cls, text):
        parts = text.split(":")
        if len(parts) != 5:
            raise ValueError(f"lane test {text!r} is not LANE:PATTERN:INVERT:FIRST_CYCLE:LAST_CYCLE")
        lane, pattern, invert, first, last = (int(p, 0) for p in parts)
        if not 0 <= lane < LANES:
            raise ValueError(f"lane {lane} is outside 0 to {LANES - 1}")
        if pattern not in TAPS:
            raise ValueError(f"pattern code {pattern} is outside 0 to 3")
        if invert not in (0, 1):
            raise ValueError(f"invert {invert} is neither 0 nor 1")
        if not 0 <= first <= last:
            raise ValueError(f"cycles {first} to {last} do not make a window")
        return cls(lane, pattern, invert, first, last)

    @property
    def errors(self):
        return sum(stretch.errors for stretch in self.stretches)

    def describe(self):
        return (f"lane {self.lane} {pattern_name(self.pattern, self.invert)} "
                f"in cycles {self.first_cycle} to {self.last_cycle}")


@dataclass
class Stretch:
    segment: int
    first_slot: int
    end_slot: int
    first_cycle: int
    last_cycle: int
    bits: int
    errors: int


def find_starts(lane_bits, lo, hi, pattern, invert):
    """Line slots lo .. hi - 1 at which lane_bits (from slot 0) starts a[0] onwards."""
    reference = sequence(pattern, START_BITS, invert)
    starts = []
    for m in range(lo, hi):
        window = lane_bits[SEGMENT * m:SEGMENT * m + START_BITS]
        # near the end of the capture a shorter look is judged by the same share
        limit = START_ERRORS * len(window) // START_BITS
        if len(window) and (window != reference[:len(window)]).sum() <= limit:
            starts.append(m)
            if len(starts) == START_CANDIDATES:
                break
    return starts


def choose_stretch(lane_bits, expected, compared, lo, hi, starts, pattern, invert):
    """(first slot, end slot, pattern errors per slot) that explain lane_bits best.

    Slots lo .. hi - 1 outside the stretch must carry the coded bits and
    those in it a[0] onwards, so the stretch with the fewest disagreements
    wins, the longer one on a tie.
    """
    coded = ((lane_bits != expected) & compared)[SEGMENT * lo:SEGMENT * hi]
    coded = coded.reshape(hi - lo, SEGMENT).sum(axis=1)
    after = np.concatenate([np.cumsum(coded[::-1])[::-1], [0]])
    best = None
    for s in starts:
        pattern_bits = sequence(pattern, SEGMENT * (hi - s), invert)
        wrong = (lane_bits[SEGMENT * s:SEGMENT * hi] != pattern_bits).reshape(hi - s, SEGMENT).sum(axis=1)
        inside = np.cumsum(wrong)
        cost = coded[:s - lo].sum() + inside + after[s - lo + 1:]
        e = len(cost) - 1 - int(np.argmin(cost[::-1]))
        if best is None or cost[e] < best[0]:
            best = (int(cost[e]), s, s + e + 1, wrong[:e + 1])
    return best[1:]


# -----------------------------------------------------------------------------
# One line start
# -----------------------------------------------------------------------------

@dataclass
class SegmentResult:
    number: int
    cycles: int
    training: int = -1
    slots: int = 0
    headers: int = 0
    rows_determined: int = 0
    rows_seen: int = 0
    compared_bits: int = 0
    total_bits: int = 0
    mismatches: list = field(default_factory=list)
    mismatch_count: int = 0
    test_bits: int = 0
    notes: list = field(default_factory=list)
    codewords: list = field(default_factory=list)
    slot_cycle: int = 0
    end_cycle: int = 0
    header_log: list = field(default_factory=lambda: [{} for _ in range(CHANNELS)])
    block_zero: list = field(default_factory=lambda: [None] * CHANNELS)
    block_zero_rows: list = field(default_factory=lambda: [0] * CHANNELS)
    last_whole: list = field(default_factory=lambda: [None] * CHANNELS)


@dataclass
class PayloadCount:
    """Payload test blocks of one channel over the whole capture."""
    blocks: int = 0
    bits: int = 0
    errors: int = 0
    positions: list = field(default_factory=list)


class SegmentCheck:

    def __init__(self, number, segment, matchers, max_t, errors, lane_tests=(), stretches=None,
                 codewords=True):
        self.number = number
        self.segment = segment
        self.matchers = matchers
        self.max_t = max_t
        self.errors = errors
        self.payloads = [m.payload for m in matchers]
        self.lane_tests = lane_tests
        # (first slot, end slot) or None per lane test, found by a trial run
        self.stretches = stretches
        self.codewords = codewords
        self.result = SegmentResult(number, segment.cycles)
        self.result.end_cycle = segment.first_cycle + segment.cycles

    def run(self):
        lane_bits = self.segment.lane_bits
        cycles = self.segment.cycles
        bits = cycles * CYCLE_BITS
        result = self.result
        result.total_bits = LANES * bits

        # training and marker
        found = training_cycles(lane_bits)
        seen_lanes = found[found >= 0]
        if len(seen_lanes) == 0:
            digits = lane_bits[:, :bits].reshape(LANES, cycles, CYCLE_BITS)
            if (digits == np.array([1, 0, 1, 0])).all():
                result.training = cycles
                result.compared_bits = LANES * bits
                result.notes.append("training only")
                return result
            self.errors.append(f"segment {self.number}: no lane marker after training")
            result.training = cycles
        else:
            result.training = Counter(seen_lanes.tolist()).most_common(1)[0][0]
            if len(seen_lanes) < LANES:
                self.errors.append(f"segment {self.number}: marker missing on "
                                   f"{LANES - len(seen_lanes)} lane(s)")

        start = line_start_bits(min(result.training, cycles))
        expected = np.zeros_like(lane_bits)
        mask = np.zeros(lane_bits.shape, dtype=bool)
        head = min(start.shape[1], bits)
        expected[:, :head] = start[:, :head]
        mask[:, :head] = True

        first = start.shape[1]
        slots = max(0, (bits - first) // SEGMENT)
        result.slots = slots
        result.slot_cycle = self.segment.first_cycle + first // CYCLE_BITS
        windows = self._lane_windows(first, slots)
        if slots:
            region = slice(first, first + slots * SEGMENT)
            # lane bits that may carry a test are kept out of the rebuild
            hidden = []
            for index, test, lo, hi, starts in windows:
                known = self.stretches[index] if self.stretches else None
                if known:
                    hidden.append((test.lane,) + known)
                else:
                    hidden.append((test.lane, min(starts) if starts else lo, hi))
            slot_expected, slot_mask = self._slots(lane_bits[:, region], slots, hidden)
            expected[:, region] = slot_expected
            mask[:, region] = slot_mask
            for index, test, lo, hi, starts in windows:
                known = self.stretches[index] if self.stretches else None
                self._lane_stretch(test, lo, hi, starts, first, expected, mask, known)

        wrong = (expected != lane_bits) & mask
        result.compared_bits = int(mask.sum()) + result.test_bits
        result.mismatch_count = int(wrong.sum())
        if result.mismatch_count:
            self._list_mismatches(expected, wrong)
        return result

    # ------------------------------------------------------------------------
    # Line lane tests
    # ------------------------------------------------------------------------

    def _lane_windows(self, first, slots):
        """(index, test, lo, hi, starts) for each lane test whose cycle window reaches a slot of this segment."""
        windows = []
        for index, test in enumerate(self.lane_tests):
            begin = (test.first_cycle - self.segment.first_cycle) * CYCLE_BITS - first
            end = (test.last_cycle + 1 - self.segment.first_cycle) * CYCLE_BITS - first
            lo = max(0, -(-begin // SEGMENT))
            hi = min(slots, -(-end // SEGMENT))
            if lo >= hi:
                continue
            lane = self.segment.lane_bits[test.lane, first:first + slots * SEGMENT]
            windows.append((index, test, lo, hi, find_starts(lane, lo, hi, test.pattern, test.invert)))
        return windows

    def _lane_stretch(self, test, lo, hi, starts, first, expected, mask, known=None):
        if not starts:
            self.result.notes.append(f"no {pattern_name(test.pattern, test.invert)} on lane {test.lane} "
                                     f"from a slot boundary in slots {lo} to {hi - 1}")
            return
        lane = test.lane
        if known:
            s, e = known
            span = self.segment.lane_bits[lane, first + SEGMENT * s:first + SEGMENT * e]
            wrong = span != sequence(test.pattern, len(span), test.invert)
        else:
            region = slice(first, first + hi * SEGMENT)
            s, e, wrong = choose_stretch(self.segment.lane_bits[lane, region], expected[lane, region],
                                         mask[lane, region], lo, hi, starts, test.pattern, test.invert)
        self._slot_end(test, s, e, first, expected, mask)
        mask[lane, first + SEGMENT * s:first + SEGMENT * e] = False
        bits = SEGMENT * (e - s)
        self.result.test_bits += bits
        first_cycle = self.segment.first_cycle + (first + SEGMENT * s) // CYCLE_BITS
        last_cycle = self.segment.first_cycle + (first + SEGMENT * e) // CYCLE_BITS - 1
        test.stretches.append(Stretch(self.number, s, e, first_cycle, last_cycle, bits, int(wrong.sum())))

    # ------------------------------------------------------------------------
    # Slots after the marker
    # ------------------------------------------------------------------------

    def _slot_end(self, test, s, e, first, expected, mask):
        """Name the bit in slot e - 1 or e after which the stretch seems to end.

        A slot that disagrees in two or more bits with the slot-aligned
        choice, and agrees fully with the pattern up to some bit and with the
        coded bits after it, points to a stretch that ends inside the slot.
        The disagreeing bits fail the check on their own, so this only adds
        the likely cause to the report.
        """
        lane_bits = self.segment.lane_bits[test.lane]
        pattern_bits = sequence(test.pattern, SEGMENT * (e + 1 - s), test.invert)
        for slot in (e - 1, e):
            span = slice(first + SEGMENT * slot, first + SEGMENT * (slot + 1))
            if span.stop > len(lane_bits):
                continue
            line = lane_bits[span]
            own = pattern_bits[SEGMENT * (slot - s):SEGMENT * (slot - s + 1)]
            coded = (line != expected[test.lane, span]) & mask[test.lane, span]
            wrong = line != own
            disagrees = wrong.sum() if slot < e else coded.sum()
            if disagrees < 2 or not mask[test.lane, span].all():
                continue
            splits = [b for b in range(1, SEGMENT) if not wrong[:b].any() and not coded[b:].any()]
            if splits:
                self.result.notes.append(f"{test.describe()}: the stretch seems to end {splits[0]} to "
                                         f"{splits[-1]} bits into line slot {slot}, not at a slot boundary")
                return

    def _slots(self, slot_bits, slots, hidden=()):
        rows, seen = deinterleave_partial(slot_bits)
        on_all_lanes = seen.all(axis=1)
        for lane, first, stop in hidden:
            n = np.arange(first, stop) - lane * D
            n = n[n >= 0]
            seen[n, (lane + n) % LANES] = False
        full = seen.all(axis=1)
        self.result.rows_seen = int(on_all_lanes.sum())
        coded = np.zeros((slots, ROW), dtype=np.uint8)
        determined = np.zeros(slots, dtype=bool)
        for c in range(CHANNELS):
            ChannelWalk(self, c, rows, seen, full, coded, determined, on_all_lanes).run()
        self.result.rows_determined = int(determined.sum())
        if self.codewords:
            self._check_codewords(rows, seen, on_all_lanes)
        self._far_end_headers(rows, seen, on_all_lanes)
        for c in range(CHANNELS):
            self.result.block_zero_rows[c] = int(determined[c:SLOTS_PER_BLOCK:CHANNELS].sum())

        slot_expected = interleave(coded, slots)
        lanes = np.arange(LANES)[:, None]
        m = np.arange(slots)[None, :]
        n = m - lanes * D
        use = (n < 0) | determined[np.clip(n, 0, None)]
        slot_mask = np.repeat(use, SEGMENT, axis=1)
        return slot_expected, slot_mask

    def _check_codewords(self, rows, seen, on_all_lanes):
        """Every word seen whole on the line against the generator its block header names."""
        for c in range(CHANNELS):
            rates = [self._block_rate(rows, seen, on_all_lanes, c, k)
                     for k in range(-(-(len(rows) - c) // SLOTS_PER_BLOCK))]
            count, problems = check_channel(rows, seen, c, rates, f"segment {self.number} channel {c}")
            self.result.codewords.append(count)
            self.errors.extend(problems)

    def _block_rate(self, rows, seen, on_all_lanes, channel, k):
        """t from the header of block k, or None if the header cannot be read."""
        header = read_header(rows, seen, on_all_lanes, channel, k)
        if header is None:
            return None
        return header.t if header.t in T_VALUES else None

    def _far_end_headers(self, rows, seen, on_all_lanes):
        """Per channel, the header of block 0 and the last header whose row left the line whole."""
        for c in range(min(CHANNELS, len(rows))):
            self.result.block_zero[c] = read_header(rows, seen, on_all_lanes, c, 0)
            for k in np.flatnonzero(on_all_lanes[c::SLOTS_PER_BLOCK])[::-1]:
                header = read_header(rows, seen, on_all_lanes, c, int(k))
                if header is not None and header.channel == c and header.block == int(k) & 0xFFFF:
                    self.result.last_whole[c] = (int(k), header)
                    break

    def _list_mismatches(self, expected, wrong):
        lane_bits = self.segment.lane_bits
        cycles = self.segment.cycles
        per_cycle = wrong[:, :cycles * CYCLE_BITS].reshape(LANES, cycles, CYCLE_BITS).any(axis=2)
        # transposed so that the hits come in cycle order
        cycles_hit, lanes_hit = np.nonzero(per_cycle.T)
        weights = np.array([8, 4, 2, 1])
        for cycle, lane in list(zip(cycles_hit, lanes_hit))[:SHOW]:
            span = slice(cycle * CYCLE_BITS, (cycle + 1) * CYCLE_BITS)
            self.result.mismatches.append((
                int(lane), int(self.segment.first_cycle + cycle),
                int(self.segment.file_lines[cycle]) if len(self.segment.file_lines) > cycle else 0,
                int(expected[lane, span] @ weights), int(lane_bits[lane, span] @ weights)))


def read_header(rows, seen, on_all_lanes, channel, k):
    """Header of block k with a good CRC, or None if it cannot be read."""
    n0 = SLOTS_PER_BLOCK * k + channel
    if n0 >= len(rows):
        return None
    if seen[n0, :HEADER_SEGMENTS].all():
        header = parse_header(rows[n0])
        return header if header.crc_ok else None
    if on_all_lanes[n0]:
        bits = recover_header(rows[n0], seen[n0], channel, k)
        return None if bits is None else parse_header(bits)
    return None


# -----------------------------------------------------------------------------
# One channel of one line start
# -----------------------------------------------------------------------------

def _row(flag, payload):
    row = np.zeros(ROW, dtype=np.uint8)
    row[0] = flag
    row[1:1 + len(payload)] = payload
    return row


class ChannelWalk:
    """Rebuilds a channel's rows in order for as long as they are known.

    Rows on all lanes are taken from the line (header fields, flags and
    client data, the data checked against the sent cells). A row only
    partly on the line is predicted, as idle or as the next client bits
    without a lost cell, and kept when the prediction agrees with the
    segments seen. The walk stops at the first row it cannot predict,
    because every later row of the channel depends on it.

    A row on all lanes of which a lane test hides one segment is rebuilt
    from what the channel must send there: the header from its CRC, the
    flag from the idle sequence, client data from the sent cells.
    Payload test rows carry the generator's bits, and where the line
    differs from them in a row that is still a valid code word the
    difference counts as an injected payload error.
    """

    def __init__(self, check, channel, rows, seen, full, coded, determined, on_all_lanes=None):
        self.check = check
        self.channel = channel
        self.rows = rows
        self.seen = seen
        self.full = full
        self.coded = coded
        self.determined = determined
        self.on_all_lanes = full if on_all_lanes is None else on_all_lanes
        self.hidden = self.on_all_lanes & ~full
        self.flags = {}
        self.matcher = check.matchers[channel]
        self.payload = check.payloads[channel]
        self.prbs = Prbs31()
        self.generator = None
        self.test = 0
        self.previous = np.zeros((ROWS, ROW), dtype=np.uint8)

    def run(self):
        matcher = self.matcher
        matcher.new_segment(self.check.number)
        self._match_full_rows()
        try:
            self._blocks()
        finally:
            matcher.end_segment(matcher.last_header)

    def _where(self, k, r):
        return f"segment {self.check.number} channel {self.channel} block {k} row {r}"

    def _header_bits(self, k, n0):
        if self.hidden[n0]:
            return recover_header(self.rows[n0], self.seen[n0], self.channel, k)
        return self.rows[n0][:HEADER_BITS]

    def _match_full_rows(self):
        """First pass: the client data of the rows on all lanes against the sent cells."""
        c = self.channel
        slots = len(self.rows)
        idle = Prbs31()
        idle_bits = 0
        for k in range(slots // SLOTS_PER_BLOCK + 1):
            n0 = SLOTS_PER_BLOCK * k + c
            if n0 >= slots or not self.on_all_lanes[n0]:
                break
            bits = self._header_bits(k, n0)
            if bits is None:
                break
            header = parse_header(bits)
            if header.t not in T_VALUES:
                break
            if header.test_on:
                continue
            width = payload_columns(header.t)
            n = n0 + CHANNELS * np.arange(1, ROWS)
            n = n[n < slots]
            n = n[self.on_all_lanes[n]]
            if not self.hidden[n].any():
                for slot in n[self.rows[n, 0] == 1]:
                    self.matcher.feed(self.rows[slot, 1:1 + width], k)
                idle_bits += width * int((self.rows[n, 0] == 0).sum())
                continue

            for slot in n:
                row = self.rows[slot]
                seen = np.repeat(self.seen[slot], SEGMENT)[1:1 + width]
                if self.seen[slot, 0]:
                    flag = int(row[0])
                else:
                    # a data row agrees with the idle sequence on the bits seen only by chance
                    idle.skip(idle_bits - idle.position)
                    flag = int((idle.peek(width) != row[1:1 + width])[seen].any())
                if self.hidden[slot]:
                    self.flags[slot] = flag
                if flag:
                    self.matcher.feed(row[1:1 + width], k, seen)
                else:
                    idle_bits += width
        self.matcher.close_observed()

    def _blocks(self):
        c = self.channel
        slots = len(self.rows)
        header = None
        for k in range(slots // SLOTS_PER_BLOCK + 1):
            n0 = SLOTS_PER_BLOCK * k + c
            if n0 >= slots:
                return
            info = np.zeros((ROWS, ROW), dtype=np.uint8)
            known = np.zeros(ROWS, dtype=bool)
            header = self._header(k, n0, header, info)
            if header is None:
                self._stopped(k, 0, n0)
                return
            known[0] = True
            self._test_state(k, header)
            stopped = self._rows(k, n0, header.t, info, known)

            coded = encode_block(self.previous, info, header.t)
            n = n0 + CHANNELS * np.flatnonzero(known)
            self.coded[n] = coded[known]
            self.determined[n] = True
            self.previous = coded
            if stopped is not None:
                self._stopped(k, (stopped - n0) // CHANNELS, stopped)
                return

    def _stopped(self, k, r, n):
        if n < len(self.rows) and self.hidden[n]:
            self.check.errors.append(f"{self._where(k, r)}: a row hidden in part by a lane test "
                                     f"cannot be rebuilt, so the later rows of the channel go unchecked")

    def _test_state(self, k, header):
        """The test sequence starts afresh at a test block after one without the test."""
        test = header.test if header.test_on else 0
        if test and test != self.test:
            if self.test:
                self.check.result.notes.append(
                    f"channel {self.channel} block {k}: payload test pattern changed during the test, "
                    f"sequence taken as started afresh")
            self.generator = Generator(header.test_pattern, header.test_inverted)
        self.test = test
        if test:
            self.payload.blocks += 1

    def _header(self, k, n0, previous, info):
        check = self.check
        seen = self.seen[n0]
        if self.hidden[n0]:
            merged = recover_header(self.rows[n0], seen, self.channel, k)
            if merged is None:
                return None
            header = parse_header(merged)
            fields_seen = True
        else:
            if previous is None:
                base = header_row(self.channel, k, 2, 2, 0, 0, 0)
            else:
                # no request, flush, status or test change since the previous header
                t = previous.pending_t if previous.countdown == 1 else previous.t
                status = previous.status & ~(STATUS_FLUSH | STATUS_REFUSED)
                base = header_row(self.channel, k, t, previous.pending_t, max(previous.countdown - 1, 0),
                                  previous.epoch, status, previous.test)
            seen_columns = np.repeat(seen, SEGMENT)[:HEADER_BITS]
            merged = np.where(seen_columns, self.rows[n0][:HEADER_BITS], base[:HEADER_BITS])
            header = parse_header(merged)
            # segments 0 to 2 hold only constants, so 3 to 7 give every field and the CRC
            fields_seen = seen[HEADER_CONSTANT_SEGMENTS:HEADER_SEGMENTS].all()

        if fields_seen:
            self.matcher.last_header = k
            check.result.headers += 1
            check.result.header_log[self.channel][k] = header
            for problem in check_header(header, self.channel, k, previous, check.max_t):
                check.errors.append(f"segment {check.number} channel {self.channel} block {k} header: {problem}")
            if header.t not in T_VALUES:
                return None
            self.matcher.note_header(k, header)
        elif previous is None or header.t not in T_VALUES:
            return None
        row = header_row(self.channel, k, header.t, header.pending_t, header.countdown,
                         header.epoch, header.status, header.test)
        if not fields_seen and self._choose(n0, header.t, [row]) is None:
            return None
        info[0] = row
        return header

    def _rows(self, k, n0, t, info, known):
        """Rows 1 .. 255 of block k. Returns the slot at which the walk has to stop, or None."""
        width = payload_columns(t)
        for r in range(1, ROWS):
            n = n0 + CHANNELS * r
            if n >= len(self.rows):
                return n
            row = self.rows[n]
            if self.test:
                info[r] = self._test_row(n, r, t, width)
                if not self.on_all_lanes[n] and self._choose(n, t, [info[r]], column=self.previous[:, r]) is None:
                    return n
            elif self.full[n]:
                if row[0]:
                    payload = self.matcher.replay_take(width)
                    if len(payload) != width:
                        return n
                else:
                    payload = self.prbs.take(width)
                info[r, 0] = row[0]
                info[r, 1:1 + width] = payload
            elif self.hidden[n]:
                flag = self.flags.get(n)
                if flag is None:
                    return n
                payload = self.matcher.replay_take(width) if flag else self.prbs.take(width)
                if len(payload) != width:
                    return n
                info[r] = _row(flag, payload)
            else:
                flag_seen = self.seen[n, 0]
                if flag_seen and row[0] == 0:
                    # an idle row has no alternative, so it is compared as it stands
                    info[r] = _row(0, self.prbs.take(width))
                    known[r] = True
                    continue
                candidates = [] if flag_seen else [_row(0, self.prbs.peek(width))]
                moves = [] if flag_seen else [None]
                for jump in (False, True):
                    predicted = self.matcher.predict(width, advance=False, jump=jump)
                    if predicted is not None:
                        candidates.append(_row(1, predicted))
                        moves.append(jump)
                chosen = self._choose(n, t, candidates, column=self.previous[:, r])
                if chosen is None:
                    return n
                if moves[chosen] is None:
                    self.prbs.take(width)
                else:
                    self.matcher.predict(width, jump=moves[chosen], block=k)
                info[r] = candidates[chosen]
            known[r] = True
        return None

    def _test_row(self, n, r, t, width):
        """Row r of a payload test block: the generator's bits, or the line's where only an injection explains them."""
        first = self.generator.position
        expected = self.generator.take(width)
        line = self.rows[n]
        seen_columns = np.repeat(self.seen[n], SEGMENT)
        visible = seen_columns[1:1 + width]
        self.payload.bits += int(visible.sum())
        row = _row(1, expected)
        wrong = np.flatnonzero((line[1:1 + width] != expected) & visible)
        if not len(wrong):
            return row

        # the row keeps the line's payload only when its parity seen agrees with it
        merged = _row(1, np.where(visible, line[1:1 + width], expected))
        columns = info_columns(t)
        parity_seen = seen_columns[columns:]
        word = np.concatenate([self.previous[:, r], merged[:columns]])
        parity = parity_of_words(word[None, :], t)[0]
        if not parity_seen.any() or (parity != line[columns:])[parity_seen].any():
            return row
        self.payload.errors += len(wrong)
        self.payload.positions.extend((first + wrong).tolist())
        return merged

    def _choose(self, n, t, candidates, column=None):
        """Index of the one candidate row that agrees with what is on the line, or None.

        Candidates are judged on the information bits seen. The parity seen
        decides only between candidates that agree there, or for a row that
        shows fewer than MINIMUM_SEEN information bits, so a parity fault in
        such a row stops the walk instead of showing as a mismatch.
        """
        seen_columns = np.repeat(self.seen[n], SEGMENT)
        columns = info_columns(t)
        line = self.rows[n]
        keep = []
        for i, candidate in enumerate(candidates):
            if (candidate[:columns] != line[:columns])[seen_columns[:columns]].any():
                continue
            keep.append(i)

        if len(keep) > 1 or seen_columns[:columns].sum() < MINIMUM_SEEN:
            parity_seen = seen_columns[columns:]
            if not parity_seen.any():
                return None
            if column is None:
                column = self.previous[:, 0]
            kept = []
            for i in keep:
                word = np.concatenate([column, candidates[i][:columns]])
                parity = parity_of_words(word[None, :], t)[0]
                if not (parity != line[columns:])[parity_seen].any():
                    kept.append(i)
            keep = kept
        return keep[0] if len(keep) == 1 else None


# -----------------------------------------------------------------------------
# Rate requests against header status bit 2
# -----------------------------------------------------------------------------

@dataclass
class RateRequest:
    """A request and its arrival window; first and last index the headers that can judge it."""
    cycle: int
    channel: int
    t: int
    early: float = 0
    late: float = 0
    first: int = 0
    last: int = 0


@dataclass
class HeaderSlot:
    """A header the framer built between line cycles built_after and built_by, seen or not (header None).

    line_end: for block 0 after a restart, the line slots that the line
    start before it sent, None where not known.
    """
    segment: int
    block: int
    built_after: int
    built_by: int
    header: object = None
    previous: object = None
    restart: bool = False
    starting: bool = False
    cut: bool = False
    optional: bool = False
    channel: int = 0
    line_end: object = None

    def describe(self):
        return f"segment {self.segment} block {self.block}" + (" (cut off)" if self.cut else "")


def rate_requests(segments):
    """RateRequest of every rate_request event in the capture, and the malformed ones."""
    requests, problems = [], []
    for segment in segments:
        for cycle, text in segment.events:
            words = text.split()
            if words[:1] != [REQUEST_EVENT]:
                continue
            try:
                channel, t = (int(w) for w in words[1:])
            except ValueError:
                channel = t = -1
            if not 0 <= channel < CHANNELS or not 0 <= t <= 7:
                problems.append(f"cycle {cycle}: event {text!r} is not '{REQUEST_EVENT} CHANNEL T'")
                continue
            requests.append(RateRequest(cycle, channel, t))
    return requests, problems


def header_window(slot_cycle, block):
    """(earliest, latest, starting) of the header of block, in line cycles and alike on all channels.

    starting: the header may be built before the encoders hold three blocks.
    """
    steady = [slot_cycle + CYCLE_BITS * SLOTS_PER_BLOCK * block - lead for lead in reversed(HEADER_LEAD)]
    start = [slot_cycle - lead for lead in reversed(START_LEAD)]
    if block > 0:
        start = [start[0] + CORE_CYCLE * (FIRST_BLOCK[0] + (block - 1) * NEXT_BLOCK[0]),
                 start[1] + CORE_CYCLE * (FIRST_BLOCK[1] + (block - 1) * NEXT_BLOCK[1])]
    return (max(steady[0], start[0]) - CAPTURE_MARGIN, max(steady[1], start[1]) + CAPTURE_MARGIN,
            start[1] > steady[0])


def header_slots(results, channel):
    """Every header of a channel in build order, those cut off included.

    A header is cut off when a restart or the end of the capture comes before
    its slot leaves, and optional when the restart may have come before it
    was built. Time between two line starts that the capture does not
    hold, the restart and the training, falls on the first cycle of the later
    one, so a header built then is taken as built there.
    """
    slots = []
    line_end = None
    for r in results:
        floor = r.end_cycle - r.cycles
        if not r.slots:
            # no slot 0 to time the headers from
            slots.append(HeaderSlot(r.number, 0, floor, r.end_cycle, restart=r.number > 0, starting=True,
                                    cut=True, channel=channel, line_end=line_end))
            line_end = 0
            continue
        blocks = -(-(r.slots - channel) // SLOTS_PER_BLOCK) if r.slots > channel else 0
        for k in range(blocks):
            header = r.header_log[channel].get(k)
            before = slots[-1] if slots and k > 0 else None
            if k == 0:
                previous = 0 if r.number == 0 else None
            else:
                previous = before.header.countdown if before and before.header else None
            early, late, starting = header_window(r.slot_cycle, k)
            slots.append(HeaderSlot(r.number, k, max(floor, early), max(floor, late), header, previous,
                                    restart=k == 0 and r.number > 0, starting=starting, channel=channel,
                                    line_end=line_end if k == 0 else None))
        k = blocks
        while max(floor, header_window(r.slot_cycle, k)[0]) < r.end_cycle:
            early, late, starting = header_window(r.slot_cycle, k)
            slots.append(HeaderSlot(r.number, k, max(floor, early), min(max(floor, late), r.end_cycle),
                                    starting=starting, cut=True,
                                    optional=max(floor, late) > r.end_cycle - CAPTURE_MARGIN,
                                    restart=k == 0 and r.number > 0, channel=channel,
                                    line_end=line_end if k == 0 else None))
            k += 1
        line_end = r.slots
    return slots


def arrival_window(cycle, breaks):
    """(earliest, latest) line cycle at which a request whose event is at cycle reaches the framer.

    breaks are the cycles at which the capture skips time. The event is
    written after the select gap, so with a break in that gap the request can
    have arrived as late as the event.
    """
    early = cycle - REQUEST_EVENT_DELAY + REQUEST_ARRIVAL[0] - CAPTURE_MARGIN
    late = cycle - REQUEST_EVENT_DELAY + REQUEST_ARRIVAL[1] + CAPTURE_MARGIN
    if any(early <= b <= cycle for b in breaks):
        late = cycle
    return early, late


def judged(ts, previous, max_t):
    """(refused, t accepted or None) of requests judged in order between two headers."""
    held, refused = None, False
    for t in ts:
        if held is not None or previous > 0 or not 2 <= t <= max_t:
            refused = True
        else:
            held = t
    return refused, held


def header_explained(slot, ts, max_t):
    """True if the header's status bit 2 and any new countdown follow from requests ts.

    This is the check for a header whose rate state before it is not known.
    """
    header = slot.header
    if header is None:
        return True
    for previous in ([slot.previous] if slot.previous is not None else [0, 1]):
        refused, held = judged(ts, previous, max_t)
        if bool(header.status & STATUS_REFUSED) != refused:
            continue
        announced = header.countdown == COUNTDOWN_START and slot.previous == 0
        if held is not None:
            if header.countdown == COUNTDOWN_START and header.pending_t == held:
                return True
        elif not announced or slot.restart:
            return True
    return False


def header_shown(state, ts, max_t, block=None):
    """(status bit 2, state) of the header of block built after requests ts.

    A state is the countdown, pending t and t of the last header built, the
    t used before the last change, and the block of the countdown 0 header
    that ended that change in the current line start. Any but the countdown
    is None where it is not known.
    """
    countdown, pending, t, before, ended = state
    refused, held = judged(ts, countdown, max_t)
    if held is not None:
        return refused, (COUNTDOWN_START, held, t, before, ended)
    if countdown == 1:
        return refused, (0, pending, pending, t, block)
    return refused, (max(countdown - 1, 0), pending, t, before, ended)


def undo_choices(state, slot):
    """The outcomes allowed for the restart before block 0 (slot): True undoes the last change."""
    ended = state[4]
    if ended is None:
        return (False,)
    limit = SLOTS_PER_BLOCK * ended + slot.channel + UNDO_SLOT
    if slot.line_end is None or limit - UNDO_EARLY <= slot.line_end <= limit + UNDO_LATE:
        return (True, False)
    return (slot.line_end < limit,)


def restarted(state, slot, ts, max_t):
    """Every (status bit 2, state) that block 0 after a core restart may show.

    A change held or counting down is announced again with countdown 4 at
    the t in use, and every request judged before block 0 is refused. A
    change whose countdown 0 header was built while the line had not yet
    passed slot 1024k + c + UNDO_SLOT is undone: block 0 is coded at the t
    before it and announces it again, or the later t of a change under way.
    A request held at the restart then takes the place of the undone t, and
    one judged after the restart is refused, so every split of ts between
    the two is allowed.
    """
    countdown, pending, t, before, ended = state
    outcomes = set()
    for undo in undo_choices(state, slot):
        coded = before if undo else t
        if countdown > 0:
            outcomes.add((bool(ts), (COUNTDOWN_START, pending, coded, before, None)))
        elif undo:
            for split in range(len(ts) + 1):
                refused, held = judged(ts[:split], 0, max_t)
                announced = pending if held is None else held
                outcomes.add((refused or split < len(ts), (COUNTDOWN_START, announced, coded, before, None)))
        else:
            outcomes.add(header_shown((0, pending, t, before, None), ts, max_t))
    return sorted(outcomes, key=str)


def header_outcomes(slot, state, ts, max_t):
    if slot.restart:
        return restarted(state, slot, ts, max_t)
    return [header_shown(state, ts, max_t, slot.block)]


def header_follows(slot, state, ts, max_t):
    """(explained, states after the slot) for requests ts judged before its header.

    A header that was built but not seen, because a restart cut it off
    or the capture lost it, passes on the state that it must have shown.
    Its status bit 2 is lost with it, and a refusal judged after it and
    before the restart shows in block 0.
    """
    header = slot.header
    if state is None:
        if header is None:
            return True, [None]
        return header_explained(slot, ts, max_t), [(header.countdown, header.pending_t, header.t, None, None)]
    outcomes = header_outcomes(slot, state, ts, max_t)
    if header is None:
        return True, [shown for _, shown in outcomes]
    after = [(header.countdown, header.pending_t, header.t, shown[3], shown[4])
             for refused, shown in outcomes
             if bool(header.status & STATUS_REFUSED) == refused and header.countdown == shown[0]
             and shown[1] in (None, header.pending_t) and shown[2] in (None, header.t)]
    return bool(after), after


def describe_shown(header):
    return (f"countdown {header.countdown}, pending t {header.pending_t}, status bit 2 "
            f"{int(bool(header.status & STATUS_REFUSED))}, t {header.t}")


def check_channel_requests(slots, requests, max_t):
    """Problems if no order-keeping assignment of requests to headers explains every header.

    The search carries the rate state from header to header, through the
    headers that a restart cut off and into block 0 after the restart. A
    header that may not have been built before its restart (optional)
    judges no request if it was not, and neither do the later ones of its
    line start.
    """
    if not slots:
        return [] if not requests else [f"{len(requests)} rate request(s) but no header built"]
    for request in requests:
        request.first = next((j for j, s in enumerate(slots) if s.built_by >= request.early), len(slots) - 1)
        request.last = next((j for j, s in enumerate(slots) if s.built_after >= request.late and not s.optional),
                            len(slots) - 1)
        request.last = max(request.last, request.first)

    # (requests judged, state, later cut headers of the line start not built)
    start = (0, None, None, None, None) if slots[0].previous == 0 else None
    reachable = {(0, start, False)}
    dead = None
    for j, slot in enumerate(slots):
        following = set()
        allowed = set()
        for judged_count, state, stopped in reachable:
            stopped = stopped and not slot.restart
            if judged_count < len(requests) and requests[judged_count].last < j:
                continue
            if slot.optional or stopped:
                following.add((judged_count, state, True))
            if stopped:
                continue
            n = judged_count
            while True:
                group = tuple(r.t for r in requests[judged_count:n])
                explained, after = header_follows(slot, state, group, max_t)
                if explained:
                    following.update((n, state_after, False) for state_after in after)
                elif state is not None and slot.header is not None:
                    for refused, shown in header_outcomes(slot, state, group, max_t):
                        allowed.add((shown[0], "any" if shown[1] is None else shown[1], int(refused),
                                     "any" if shown[2] is None else shown[2]))
                if n == len(requests) or requests[n].first > j:
                    break
                n += 1
        if not following:
            dead = (j, allowed)
            break
        reachable = following
    if dead is None and any(judged_count == len(requests) for judged_count, _, _ in reachable):
        return []

    problems = []
    for j, s in enumerate(slots):
        if s.header is None or any(r.first <= j <= r.last for r in requests):
            continue
        if s.header.status & STATUS_REFUSED:
            problems.append(f"{s.describe()}: status bit 2 set, and no rate request can have been judged "
                            f"before this header")
        elif not header_explained(s, (), max_t):
            problems.append(f"{s.describe()}: countdown {COUNTDOWN_START} announced, and no rate request can "
                            f"have been judged before this header")
    for r in requests:
        if not 2 <= r.t <= max_t and all(slots[j].header is not None and
                                         not slots[j].header.status & STATUS_REFUSED
                                         for j in range(r.first, r.last + 1)):
            problems.append(f"request for t = {r.t} at cycle {r.cycle}: no header from "
                            f"{slots[r.first].describe()} to {slots[r.last].describe()} shows status bit 2")
    if dead is not None and dead[1] and slots[dead[0]].restart:
        j, allowed = dead
        expected = "; ".join(f"countdown {c}, pending t {p}, status bit 2 {b}, t {t}"
                             for c, p, b, t in sorted(allowed, key=str))
        problems.append(f"{slots[j].describe()} after a restart: {describe_shown(slots[j].header)}, where the "
                        f"rate state and requests before it give {expected}")
    if not problems:
        shown = [f"t = {r.t} at cycle {r.cycle} ({slots[r.first].describe()} to {slots[r.last].describe()})"
                 for r in requests]
        marked = [s.describe() for s in slots if s.header is not None and s.header.status & STATUS_REFUSED]
        where = ""
        if dead is not None:
            where = f", the first header left unexplained being {slots[dead[0]].describe()}"
        problems.append(f"no order of the rate requests [{'; '.join(shown)}] explains status bit 2 in "
                        f"[{', '.join(marked)}] and the countdowns announced{where}")
    return problems


def check_requests(segments, results, max_t):
    """(problems, summary line) of every channel's headers against the listed rate requests."""
    requests, problems = rate_requests(segments)
    breaks = [s.first_cycle for s in segments] + [segments[-1].first_cycle + segments[-1].cycles]
    for r in requests:
        r.early, r.late = arrival_window(r.cycle, breaks)
    judged_seen = 0
    judged_restart = 0
    marked = 0
    boundary = 0
    restart = 0
    last_segment = results[-1].number if results else 0
    for c in range(CHANNELS):
        slots = header_slots(results, c)
        own = [r for r in requests if r.channel == c]
        for p in check_channel_requests(slots, own, max_t):
            problems.append(f"channel {c}: {p}")
        for r in own:
            window = slots[r.first:r.last + 1]
            unseen = [s for s in window if s.header is None]
            if not unseen:
                judged_seen += 1
            elif all(s.cut and s.segment < last_segment for s in unseen):
                judged_restart += 1
        marked += sum(1 for s in slots if s.header is not None and s.header.status & STATUS_REFUSED)
        for r in own:
            if r.first == r.last:
                continue
            window = slots[r.first:r.last + 1]
            if r.late == r.cycle or any(s.cut or s.starting for s in window):
                restart += 1
            else:
                boundary += 1
    if requests and not judged_seen:
        problems.append(f"none of the {len(requests)} rate requests is judged between headers seen on the line")
    either = boundary + restart
    share = 100.0 * either / len(requests) if requests else 0.0
    unchecked = len(requests) - judged_seen - judged_restart
    line = (f"rate requests {len(requests)}, {len(requests) - either} judged at one header, {either} "
            f"({share:.1f}%) at either of two or more ({boundary} at a block boundary, {restart} at a "
            f"restart), {judged_seen} judged between headers seen, {judged_restart} at a header cut off by a "
            f"restart and checked at block 0 after it, {unchecked} not checked, "
            f"status bit 2 in {marked} header(s)")
    return problems, line


# -----------------------------------------------------------------------------
# Block 0 after a restart at the far end
# -----------------------------------------------------------------------------

def far_end_rates(header):
    """t at which the block after a header may be coded, as the far end knows it.

    A header that shows countdown 1 announced the pending t for the next
    block, and a restart that cuts that block off may also undo the change.
    """
    return {header.t, header.pending_t} if header.countdown == 1 else {header.t}


def check_restarts(results):
    """(problems, summary lines) of block 0 after every restart against the headers that left the line whole.

    Block 0 of each later line start must be coded at a t that the last
    header whose row left the line whole before the restart allows. Its t is
    the t field of its header. The lane compare rebuilds the block's rows at
    that t bit for bit, and the codeword check decodes them at it.
    """
    problems = []
    judged_count = [0] * CHANNELS
    unjudged = [[] for _ in range(CHANNELS)]
    fewest_rows = ROWS
    for r in results[1:]:
        for c in range(CHANNELS):
            zero = r.block_zero[c]
            before = next(((p.number,) + p.last_whole[c] for p in reversed(results[:r.number])
                           if p.last_whole[c] is not None), None)
            if before is None:
                unjudged[c].append(f"segment {r.number} (no whole header before it)")
                continue
            if zero is None:
                unjudged[c].append(f"segment {r.number} (block 0 header not read)")
                continue
            judged_count[c] += 1
            fewest_rows = min(fewest_rows, r.block_zero_rows[c])
            segment, k, header = before
            allowed = far_end_rates(header)
            if zero.t not in allowed:
                problems.append(
                    f"channel {c}: segment {r.number} block 0 after a restart is coded at t = {zero.t}, "
                    f"but the last header that left the line whole before it (segment {segment} block {k}) "
                    f"shows t {header.t}, pending t {header.pending_t}, countdown {header.countdown}, which "
                    f"allows t = {' or '.join(map(str, sorted(allowed)))}")
    restarts = len(results) - 1
    if restarts > 0:
        for c in range(CHANNELS):
            if not judged_count[c]:
                problems.append(f"channel {c}: none of the {restarts} restart(s) has a whole header before it "
                                f"and a block 0 header to judge")
    line = (f"restarts {restarts}, block 0 judged against the last whole header on channels 0 to 3: "
            f"{', '.join(map(str, judged_count))}; not judged: "
            f"{', '.join(str(len(u)) for u in unjudged)}")
    if any(judged_count):
        line += f"; rows of a judged block 0 compared at its t: at least {fewest_rows} of {ROWS}"
    notes = [f"channel {c}: restart not judged at {where}" for c in range(CHANNELS) for where in unjudged[c]]
    return problems, [line] + notes


# -----------------------------------------------------------------------------
# Whole capture
# -----------------------------------------------------------------------------

def _trial(number, segment, matchers, max_t, lane_tests):
    """Lane test stretches of one segment, found with the whole window kept out of the rebuild.

    The real run then hides only the stretches, so the lane bits after a
    stretch help to rebuild the rows as on any other lane.
    """
    last = segment.first_cycle + segment.cycles - 1
    if not any(t.first_cycle <= last and t.last_cycle >= segment.first_cycle for t in lane_tests):
        return None
    trials = [LaneTest(t.lane, t.pattern, t.invert, t.first_cycle, t.last_cycle) for t in lane_tests]
    SegmentCheck(number, segment, [m.probe_copy() for m in matchers], max_t, [],
                 lane_tests=trials, codewords=False).run()
    found = [(s.first_slot, s.end_slot) if s else None
             for s in (t.stretches[0] if t.stretches else None for t in trials)]
    return found if any(found) else None


def compare(line_path, cell_path, max_t=4, min_training=0, lane_tests=(),
            payload_errors=None, lane_errors=None, straddles=(), requests_listed=False):
    """Returns (segment results, matchers, errors, summary notes).

    lane_tests: LaneTest windows, whose stretches are filled in.
    payload_errors, lane_errors: injected errors expected per channel or
    lane, zero where not given.
    straddles: (old t, new t) changes of which at least one straddling
    word must have been checked on some channel.
    requests_listed: the capture lists every rate request, so status
    bit 2 of each header is checked against them.
    """
    segments = read_line_file(line_path)
    sent = read_cell_file(cell_path)
    matchers = [CellMatcher(c, sent[c]) for c in range(CHANNELS)]
    errors = []
    results = []
    for number, segment in enumerate(segments):
        stretches = _trial(number, segment, matchers, max_t, lane_tests) if lane_tests else None
        result = SegmentCheck(number, segment, matchers, max_t, errors, lane_tests=lane_tests,
                              stretches=stretches).run()
        if result.training < min_training and result.slots:
            errors.append(f"segment {number}: training of {result.training} cycles is below {min_training}")
        results.append(result)
    for matcher in matchers:
        errors.extend(matcher.errors)

    # test results first, so that they stay among the errors shown
    checks = []
    payload_errors = payload_errors or {}
    for matcher in matchers:
        found, wanted = matcher.payload.errors, payload_errors.get(matcher.channel, 0)
        if found != wanted:
            checks.append(f"channel {matcher.channel}: {found} payload test error(s) found, {wanted} expected")
    lane_errors = lane_errors or {}
    for test in lane_tests:
        if not test.stretches:
            checks.append(f"{test.describe()}: no stretch of the pattern starts at a line slot boundary")
    for lane in range(LANES):
        found = sum(test.errors for test in lane_tests if test.lane == lane)
        wanted = lane_errors.get(lane, 0)
        if found != wanted:
            checks.append(f"lane {lane}: {found} lane test error(s) found, {wanted} expected")
    checked = Counter()
    for r in results:
        for count in r.codewords:
            checked.update(count.straddling)
    for old, new in straddles:
        if not checked[(old, new)]:
            checks.append(f"no word straddling the change from t = {old} to t = {new} was seen whole "
                          f"and checked on any channel")
    notes = []
    problems, lines = check_restarts(results)
    checks.extend(problems)
    notes.extend(lines)
    if requests_listed:
        problems, line = check_requests(segments, results, max_t)
        checks.extend(problems)
        notes.append(line)
    return results, matchers, checks + errors, notes


def codeword_counts(results):
    """Per channel, the codeword counts of every line start added up."""
    totals = [CodewordCount() for _ in range(CHANNELS)]
    for r in results:
        for total, count in zip(totals, r.codewords):
            total.add(count)
    return totals


def summary(results, matchers, errors, seconds, lane_tests=(), notes=()):
    lines = []
    compared = sum(r.compared_bits for r in results)
    total = sum(r.total_bits for r in results)
    mismatched = sum(r.mismatch_count for r in results)
    lines.append(f"line starts {len(results)}, cycles {sum(r.cycles for r in results)}, "
                 f"time {seconds:.1f} s")
    for r in results:
        lines.append(f"segment {r.number}: cycles {r.cycles}, training {r.training}, slots {r.slots}, "
                     f"headers {r.headers}, rows on all lanes {r.rows_seen}, rows compared "
                     f"{r.rows_determined}, bits compared {r.compared_bits} of {r.total_bits}, "
                     f"mismatched bits {r.mismatch_count}" + "".join(f", {n}" for n in r.notes))
    for m in matchers:
        kinds = Counter(g[3] for g in m.gaps)
        lines.append(f"channel {m.channel}: sent cells {len(m.sent)}, delivered {m.delivered}, "
                     f"gaps {len(m.gaps)} (line start {kinds['line start']}, flush {kinds['flush']}, "
                     f"past the last header {kinds['unchecked']}, in partly seen rows "
                     f"{kinds['partly seen rows']}, unreported {kinds[None]})")
    for c, count in enumerate(codeword_counts(results)):
        lines.append(f"channel {c}: {count.describe()}")
    for m in matchers:
        p = m.payload
        if p.blocks:
            lines.append(f"channel {m.channel}: payload test blocks {p.blocks}, bits checked {p.bits}, "
                         f"payload errors {p.errors}"
                         + (f" at sequence bits {', '.join(map(str, p.positions[:SHOW]))}" if p.errors else ""))
    for test in lane_tests:
        for stretch in test.stretches:
            lines.append(f"{test.describe()}: segment {stretch.segment} slots {stretch.first_slot} to "
                         f"{stretch.end_slot - 1} (cycles {stretch.first_cycle} to {stretch.last_cycle}), "
                         f"bits {stretch.bits}, errors {stretch.errors}")
    lines.extend(notes)
    lines.append(f"compared {compared} of {total} line bits ({100.0 * compared / max(total, 1):.2f}%), "
                 f"mismatched {mismatched}")
    shown = [(r.number,) + x for r in results for x in r.mismatches][:SHOW]
    if shown:
        lines.append("first mismatches:")
        lines.append(f"  {'segment':>7} {'lane':>4} {'cycle':>8} {'file line':>9} {'expected':>8} {'got':>3}")
        for segment, lane, cycle, file_line, want, got in shown:
            lines.append(f"  {segment:7d} {lane:4d} {cycle:8d} {file_line:9d} {want:8X} {got:3X}")
    for error in errors[:SHOW]:
        lines.append(f"error: {error}")
    if len(errors) > SHOW:
        lines.append(f"error: {len(errors) - SHOW} more")
    verdict = "PASS" if not errors and not mismatched and compared else "FAIL"
    lines.append(f"result {verdict}")
    return lines, verdict == "PASS"


def _lane_test(text):
    try:
        return LaneTest.parse(text)
    except ValueError as error:
        raise argparse.ArgumentTypeError(str(error)) from None


def _expectation(count, what):
    def parse(text):
        key, equals, value = text.partition("=")
        try:
            key, value = int(key, 0), int(value, 0)
        except ValueError:
            raise argparse.ArgumentTypeError(f"{text!r} is not {what.upper()}=N") from None
        if not equals or not 0 <= key < count or value < 0:
            raise argparse.ArgumentTypeError(f"{text!r} is not {what.upper()}=N with {what} 0 to {count - 1}")
        return key, value
    return parse


def _straddle(text):
    old, colon, new = text.partition(":")
    try:
        old, new = int(old), int(new)
    except ValueError:
        old = new = None
    if not colon or old not in T_VALUES or new not in T_VALUES or old == new:
        raise argparse.ArgumentTypeError(f"{text!r} is not OLD:NEW with two different t of "
                                         f"{', '.join(map(str, T_VALUES))}")
    return old, new


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fecmodel.compare")
    parser.add_argument("--line", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--report")
    parser.add_argument("--max-t", type=int, default=4, choices=T_VALUES)
    parser.add_argument("--min-training", type=int, default=0)
    parser.add_argument("--lane-test", action="append", default=[], type=_lane_test,
                        metavar="LANE:PATTERN:INVERT:FIRST_CYCLE:LAST_CYCLE",
                        help="line lane LANE may carry pattern code PATTERN (0 PRBS-7 to 3 PRBS-31), "
                             "complemented if INVERT is 1, from a line slot boundary between line word "
                             "cycles FIRST_CYCLE and LAST_CYCLE. Cycles are the data lines of the line "
                             "file counted from 0 over the whole file, as in the list of mismatches.")
    parser.add_argument("--expect-lane-errors", action="append", default=[], metavar="LANE=N",
                        type=_expectation(LANES, "lane"),
                        help="bit errors that the lane test of LANE must show, 0 by default")
    parser.add_argument("--expect-payload-errors", action="append", default=[], metavar="CHANNEL=N",
                        type=_expectation(CHANNELS, "channel"),
                        help="payload test errors that CHANNEL must show, 0 by default")
    parser.add_argument("--requests-listed", action="store_true",
                        help=f"the line file lists every rate request as a '# {REQUEST_EVENT} CHANNEL T' "
                             f"event, so status bit 2 of every header is checked against them")
    parser.add_argument("--expect-straddle", action="append", default=[], metavar="OLD:NEW",
                        type=_straddle,
                        help="fail unless some channel shows a whole word across a change from "
                             "t = OLD to t = NEW, checked as a codeword")
    args = parser.parse_args(argv)

    began = time.time()
    try:
        results, matchers, errors, notes = compare(args.line, args.cells, args.max_t, args.min_training,
                                            args.lane_test, dict(args.expect_payload_errors),
                                            dict(args.expect_lane_errors), args.expect_straddle,
                                            args.requests_listed)
    except (FormatError, OSError, UnicodeDecodeError) as error:
        print(f"compare: cannot read input: {error}", file=sys.stderr)
        if args.report:
            with open(args.report, "w") as out:
                out.write(f"result FAIL\nerror: cannot read input: {error}\n")
        return 2

    lines, passed = summary(results, matchers, errors, time.time() - began, args.lane_test, notes)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
