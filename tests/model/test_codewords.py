# ============================================================================
# test_codewords.py
# Codeword check of captured rows across rate changes
# ============================================================================

import os

import numpy as np
import pytest

import prbs_captures as captures
from fecmodel import codewords, compare, frame, interleave, linefile, transmit
from fecmodel.code import info_columns, syndromes
from fecmodel.frame import parse_header
from fecmodel.interleave import CYCLE_BITS, LANES, MARKER_BITS, SEGMENT
from fecmodel.staircase import StaircaseEncoder

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
COMMITTED = (os.path.join(CASES, "model_compare_line.txt"), os.path.join(CASES, "model_compare_cells.txt"))

TRAINING_CYCLES = 24
CELLS = 240
DATA_ROW_SHARE = 0.9
SPREAD = (LANES - 1) * interleave.D

# every channel asks for a change at block 0, so block 4 is the first one at the new t
CHANGES = ((2, 5), (5, 4), (3, 5), (5, 2))
CHANGE_BLOCK = 4

# line start 0: blocks 0 to 5 whole on the line, then rows 0 to 99 of block 6
FIRST_BLOCKS = 9
FIRST_SLOTS = 6 * 1024 + SPREAD + 400
FIRST_WORDS = 6 * 256 + 100

# line start 1: idle rows at the t reached, blocks 0 and 1 whole
SECOND_BLOCKS = 4
SECOND_SLOTS = 2 * 1024 + SPREAD
SECOND_WORDS = 2 * 256

MAX_T = ("--max-t", "5")


def build(seed=11):
    """Lane bits of both line starts and the sent cells."""
    rng = np.random.default_rng(seed)
    first, second, sent = [], [], []
    for c, (old, new) in enumerate(CHANGES):
        cells = rng.integers(0, 2, (CELLS, 2048), dtype=np.uint8)
        flags = (rng.random((FIRST_BLOCKS, 255)) < DATA_ROW_SHARE).astype(np.uint8)
        first.append(transmit.ChannelPlan(client=cells.reshape(-1), row_flags=flags, t=old,
                                          requests={0: new}, max_t=5))
        second.append(transmit.ChannelPlan(client=np.zeros(0, dtype=np.uint8), t=new, max_t=5,
                                           row_flags=np.zeros((SECOND_BLOCKS, 255), dtype=np.uint8)))
        sent += [(c, 0, i, cells[i]) for i in range(CELLS)]
    return [transmit.transmit(first, TRAINING_CYCLES, FIRST_SLOTS),
            transmit.transmit(second, TRAINING_CYCLES, SECOND_SLOTS)], sent


def line_bit(channel, block, row, column):
    """(lane, bit) of a row bit in the lane bits of a line start."""
    n = 1024 * block + 4 * row + channel
    lane = (column // SEGMENT - n) % LANES
    m = n + lane * interleave.D
    return lane, TRAINING_CYCLES * CYCLE_BITS + len(MARKER_BITS) + SEGMENT * m + column % SEGMENT


def flipped(segments, channel, block, row, column):
    segments = [np.array(s, copy=True) for s in segments]
    lane, bit = line_bit(channel, block, row, column)
    segments[0][lane, bit] ^= 1
    return segments


def write(folder, name, segments, sent):
    line = folder / f"{name}_line.txt"
    cells = folder / f"{name}_cells.txt"
    linefile.write_line_file(line, segments)
    linefile.write_cell_file(cells, sent)
    return line, cells


@pytest.fixture(scope="module")
def capture():
    return build()


@pytest.fixture(scope="module")
def written(capture, tmp_path_factory):
    return write(tmp_path_factory.mktemp("codewords"), "changes", *capture)


def straddles(*changes):
    return [option for old, new in changes for option in ("--expect-straddle", f"{old}:{new}")]


# ----------------------------------------------------------------------------
# Rate changes
# ----------------------------------------------------------------------------

def test_changes_to_and_from_t5_pass(written):
    status, report = captures.run_compare(*written, *MAX_T, *straddles(*CHANGES))
    assert status == 0, report
    assert "line starts 2" in report
    for c, (old, new) in enumerate(CHANGES):
        assert (f"channel {c}: codewords checked {FIRST_WORDS + SECOND_WORDS}, invalid 0, "
                f"straddling {old}->{new}: 256\n") in report, report
    assert "mismatched bits 0" in report


def test_capture_shows_the_headers(capture):
    """The change is announced in the headers of the capture itself."""
    lanes = capture[0][0]
    start = TRAINING_CYCLES * CYCLE_BITS + len(MARKER_BITS)
    rows, seen = interleave.deinterleave_partial(lanes[:, start:])
    for c, (old, new) in enumerate(CHANGES):
        shown = [parse_header(rows[1024 * k + c]).t for k in range(6)]
        assert shown == [old] * CHANGE_BLOCK + [new] * 2


def test_committed_case_without_changes():
    status, report = captures.run_compare(*COMMITTED)
    assert status == 0, report
    assert "channel 0: codewords checked 281, invalid 0, straddling none\n" in report


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("channel, block, row, column, t", [
    (0, CHANGE_BLOCK, 17, 250, 5),
    (3, CHANGE_BLOCK, 100, 240, 2),
    (1, CHANGE_BLOCK - 1, 3, 210, 5),
])
def test_flipped_parity_bit_fails(tmp_path, capture, channel, block, row, column, t):
    lanes, sent = capture
    line, cells = write(tmp_path, "flip", flipped(lanes, channel, block, row, column), sent)
    status, report = captures.run_compare(line, cells, *MAX_T, *straddles(*CHANGES))
    assert status == 1, report
    assert "result FAIL" in report

    # the bit is in the row of one word and the column of a word of the next block
    place = f"the decoder corrects 1 bit(s) (block {block} row {row} column {column})"
    following = CHANGES[channel][1] if block + 1 >= CHANGE_BLOCK else CHANGES[channel][0]
    assert (f"error: segment 0 channel {channel} block {block} row {row}: word is not a codeword "
            f"of g_{t}, {place}") in report, report
    assert (f"error: segment 0 channel {channel} block {block + 1} row {column}: word is not a "
            f"codeword of g_{following}, {place}") in report, report
    assert f"channel {channel}: codewords checked {FIRST_WORDS + SECOND_WORDS}, invalid 2," in report


def test_flipped_header_bit_leaves_block_unchecked(tmp_path, capture):
    lanes, sent = capture
    line, cells = write(tmp_path, "header", flipped(lanes, 2, 2, 0, 60), sent)
    status, report = captures.run_compare(line, cells, *MAX_T)
    assert status == 1, report
    assert "segment 0 channel 2 block 2 header: CRC" in report
    assert (f"channel 2: codewords checked {FIRST_WORDS + SECOND_WORDS - 256}, invalid 1, "
            f"straddling 3->5: 256, seen but without a readable header 256") in report
    assert "segment 0 channel 2 block 3 row 60: word is not a codeword of g_3" in report


def test_words_judged_on_the_line_alone(capture):
    """The check reads only deinterleaved rows and headers, and skips a word with a segment not seen."""
    lanes = flipped(capture[0], 0, CHANGE_BLOCK, 17, 250)[0]
    start = TRAINING_CYCLES * CYCLE_BITS + len(MARKER_BITS)
    rows, seen = interleave.deinterleave_partial(lanes[:, start:])
    rates = [parse_header(rows[1024 * k]).t for k in range(7)]
    count, problems = codewords.check_channel(rows, seen, 0, rates, "here")
    assert (count.checked, count.invalid) == (FIRST_WORDS, 2)
    assert problems[0].startswith(f"here block {CHANGE_BLOCK} row 17: word is not a codeword of g_5")

    # the row and the 16 columns of segment 15 drop out of the check
    n = 1024 * CHANGE_BLOCK + 4 * 17
    seen[n, 250 // SEGMENT] = False
    count, problems = codewords.check_channel(rows, seen, 0, rates, "here")
    assert (count.checked, count.invalid, problems) == (FIRST_WORDS - 17, 0, [])
    assert count.straddling == {(2, 5): 255}


# ----------------------------------------------------------------------------
# Straddle expectation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("changes", [((4, 5),), ((2, 5), (5, 3))])
def test_change_not_made_fails(written, changes):
    status, report = captures.run_compare(*written, *MAX_T, *straddles(*changes))
    assert status == 1, report
    old, new = changes[-1]
    assert (f"error: no word straddling the change from t = {old} to t = {new} was seen whole "
            f"and checked on any channel") in report


def test_change_past_the_capture_fails():
    """Channel 3 of the committed case asks for t = 4, which the capture ends before."""
    status, report = captures.run_compare(*COMMITTED, *straddles((2, 4)))
    assert status == 1, report
    assert "change from t = 2 to t = 4" in report


@pytest.mark.parametrize("text", ["5:5", "2:6", "25", "two:five"])
def test_malformed_straddle_refused(written, text, capsys):
    with pytest.raises(SystemExit) as stop:
        compare.main(["--line", str(written[0]), "--cells", str(written[1]), "--expect-straddle", text])
    assert stop.value.code == 2
    assert "OLD:NEW" in capsys.readouterr().err


# ----------------------------------------------------------------------------
# Block descriptor latched one block late
# ----------------------------------------------------------------------------

# channels whose change lowers t, so the late block carries g_5 parity
LATE_CHANNELS = (1, 3)


def late_coded(channel, plan):
    """Coded blocks of one channel, each block coded with the t of the block before."""
    fields = plan.header_fields()
    client, idle, encoder = frame.BitStream(plan.client), frame.Prbs31(), StaircaseEncoder()
    coded = []
    for k, header in enumerate(fields):
        info = frame.build_info_block(channel, k, header.t, header.pending_t, header.countdown,
                                      header.epoch, header.status, plan.row_flags[k], client, idle)
        coded.append(encoder.encode(info, fields[max(k - 1, 0)].t))
    return np.stack(coded)


def row_bit(lane, bit):
    """(channel, block, row, column) of a lane bit after the marker, the inverse of line_bit."""
    slot, offset = divmod(bit - TRAINING_CYCLES * CYCLE_BITS - len(MARKER_BITS), SEGMENT)
    n = slot - lane * interleave.D
    return n % 4, n // 1024, n % 1024 // 4, (lane + n) % LANES * SEGMENT + offset


@pytest.fixture(scope="module")
def late():
    """Line start 0 of build() with the late channels coded one block late, and the sent cells."""
    rng = np.random.default_rng(11)
    plans, sent = [], []
    for c, (old, new) in enumerate(CHANGES):
        cells = rng.integers(0, 2, (CELLS, 2048), dtype=np.uint8)
        flags = (rng.random((FIRST_BLOCKS, 255)) < DATA_ROW_SHARE).astype(np.uint8)
        plans.append(transmit.ChannelPlan(client=cells.reshape(-1), row_flags=flags, t=old,
                                          requests={0: new}, max_t=5))
        sent += [(c, 0, i, cells[i]) for i in range(CELLS)]
    coded = transmit.encode_channels(plans)
    for c in LATE_CHANNELS:
        coded[c] = late_coded(c, plans[c])
    lanes = np.concatenate([interleave.line_start_bits(TRAINING_CYCLES),
                            interleave.interleave(transmit.slot_rows(coded), FIRST_SLOTS)], axis=1)
    return lanes, sent


def test_late_descriptor_passes_codeword_check(late):
    """g_4 and g_2 divide g_5, so a block coded with g_5 is a codeword of the t its header names."""
    start = TRAINING_CYCLES * CYCLE_BITS + len(MARKER_BITS)
    rows, seen = interleave.deinterleave_partial(late[0][:, start:])
    for c in LATE_CHANNELS:
        old, new = CHANGES[c]
        rates = [parse_header(rows[1024 * k + c]).t for k in range(7)]
        assert rates == [old] * CHANGE_BLOCK + [new] * 3

        words, whole = codewords.full_words(*codewords.channel_blocks(rows, seen, c, 7))
        assert whole[CHANGE_BLOCK].all()
        assert not syndromes(words[CHANGE_BLOCK], 5).any()

        count, problems = codewords.check_channel(rows, seen, c, rates, "here")
        assert (count.checked, count.invalid, problems) == (FIRST_WORDS, 0, [])
        assert count.straddling == {(old, new): 256}


def test_late_descriptor_fails_bit_exact_compare(tmp_path, capture, late):
    """The rebuilt block has payload in columns 206-215, where the late block carries parity."""
    lanes, sent = late
    line, cells = write(tmp_path, "late", [lanes], sent)
    status, report = captures.run_compare(line, cells, *MAX_T)
    assert status == 1, report
    assert "result FAIL" in report
    assert "not a codeword" not in report
    for c in range(4):
        assert f"channel {c}: codewords checked {FIRST_WORDS}, invalid 0," in report, report

    # every line bit that differs from the block coded in time is a mismatch
    changed = int((lanes != capture[0][0]).sum())
    assert changed
    assert f"mismatched {changed}\n" in report, report

    table = report[report.index("first mismatches:"):].splitlines()[2:]
    places = []
    for entry in table:
        if entry.startswith("error:") or entry.startswith("result"):
            break
        segment, lane, cycle, _, expected, got = entry.split()
        wrong = int(expected, 16) ^ int(got, 16)
        places += [row_bit(int(lane), int(cycle) * CYCLE_BITS + i)
                   for i in range(CYCLE_BITS) if wrong >> (CYCLE_BITS - 1 - i) & 1]
    assert places
    for channel, block, row, column in places:
        assert channel in LATE_CHANNELS and block == CHANGE_BLOCK and column >= info_columns(5)
    assert any(channel == 1 and column < info_columns(4) for channel, _, _, column in places)
