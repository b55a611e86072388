# ============================================================================
# test_compare.py
# Capture checker against planted line and cell faults
# ============================================================================

import os
import subprocess
import sys

from types import SimpleNamespace

import pytest

import make_cases
from fecmodel import compare, frame, linefile, scenario
from fecmodel.transmit import SLOTS_PER_BLOCK

CASES = os.path.join(os.path.dirname(__file__), "..", "cases")
LINE = os.path.join(CASES, "model_compare_line.txt")
CELLS = os.path.join(CASES, "model_compare_cells.txt")

# file lines: banner, line start, training, marker (eight cycles), then four per slot
FIRST_SLOT_LINE = 2 + make_cases.TRAINING_CYCLES + 8


def run_compare(line, cells):
    result = subprocess.run(
        [sys.executable, "-m", "fecmodel.compare", "--line", str(line), "--cells", str(cells)],
        capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def flip_digit(source, target, file_line, lane, bit):
    with open(source) as handle:
        lines = handle.read().split("\n")
    text = lines[file_line]
    assert len(text) == 16, text
    digit = int(text[lane], 16) ^ (1 << bit)
    lines[file_line] = text[:lane] + format(digit, "X") + text[lane + 1:]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def test_committed_case_passes():
    code, output = run_compare(LINE, CELLS)
    assert code == 0, output
    assert "result PASS" in output
    assert "flush 1" in output


def test_committed_case_is_current(tmp_path):
    make_cases.write_case(str(tmp_path), "model_compare", "good")
    for name in ("model_compare_line.txt", "model_compare_cells.txt"):
        with open(os.path.join(CASES, name)) as committed, open(tmp_path / name) as fresh:
            assert committed.read() == fresh.read(), f"{name} is stale, rerun make_cases.py"


@pytest.mark.parametrize("file_line, lane, bit", [
    (10, 3, 0),
    (FIRST_SLOT_LINE - 3, 9, 2),
    (FIRST_SLOT_LINE, 0, 3),
    (FIRST_SLOT_LINE + 4 * 700 + 2, 12, 1),
    (FIRST_SLOT_LINE + 4 * 2500 + 3, 15, 0),
])
def test_wrong_line_bit_fails(tmp_path, file_line, lane, bit):
    bad = tmp_path / "line.txt"
    flip_digit(LINE, bad, file_line - 1, lane, bit)
    code, output = run_compare(bad, CELLS)
    assert code == 1, output
    assert "result FAIL" in output


def test_duplicated_cell_fails(tmp_path):
    line, _ = make_cases.write_case(str(tmp_path), "duplicate", "duplicate")
    code, output = run_compare(line, CELLS)
    assert code == 1, output
    assert "duplicate" in output


def test_gap_without_flush_fails(tmp_path):
    line, _ = make_cases.write_case(str(tmp_path), "gap", "gap")
    code, output = run_compare(line, CELLS)
    assert code == 1, output
    assert "unreported 1" in output


def test_missing_cell_file_fails(tmp_path):
    code, output = run_compare(LINE, tmp_path / "absent.txt")
    assert code != 0


# ----------------------------------------------------------------------------
# Rate requests against header status bit 2
# ----------------------------------------------------------------------------

REQUEST_TRAINING = 64
REQUEST_BLOCKS = 9

# channel 1 goes to t = 3 at block 4 and is refused t = 4 at block 5 during
# the countdown, and channel 2 is refused t = 7 at block 5
REQUESTS = {(1, 4, 3), (1, 5, 4), (2, 5, 7)}


def request_cycle(channel, block):
    """An event cycle whose request the compare takes as judged by the header of block alone."""
    slot_cycle = REQUEST_TRAINING + 8
    before = compare.header_window(slot_cycle, block - 1)[1]
    after = compare.header_window(slot_cycle, block)[0]
    arrival = (before + after) / 2
    return round(arrival + compare.REQUEST_EVENT_DELAY - sum(compare.REQUEST_ARRIVAL) / 2)


def request_case(folder, listed):
    requests = {}
    for channel, block, t in REQUESTS:
        requests.setdefault(channel, {})[block] = t
    segment = scenario.Segment(training=REQUEST_TRAINING, cycles=REQUEST_BLOCKS * SLOTS_PER_BLOCK * 4,
                               requests=requests)
    lanes, sent = scenario.make_capture([segment], t=2, seed=5)
    events = [[(request_cycle(c, k), f"rate_request {c} {t}") for c, k, t in sorted(listed)]]
    line = folder / "requests_line.txt"
    cells = folder / "requests_cells.txt"
    linefile.write_line_file(line, lanes, events)
    linefile.write_cell_file(cells, sent)
    return line, cells


def run_request_compare(line, cells):
    result = subprocess.run(
        [sys.executable, "-m", "fecmodel.compare", "--line", str(line), "--cells", str(cells),
         "--requests-listed"],
        capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_listed_requests_pass(tmp_path):
    code, output = run_request_compare(*request_case(tmp_path, REQUESTS))
    assert code == 0, output
    assert ("rate requests 3, 3 judged at one header, 0 (0.0%) at either of two or more (0 at a block "
            "boundary, 0 at a restart), 3 judged between headers seen, 0 at a header cut off by a restart and "
            "checked at block 0 after it, 0 not checked, status bit 2 in 2 header(s)") in output


@pytest.mark.parametrize("listed, message", [
    # bit 2 set on channel 2 with no request behind it
    (REQUESTS - {(2, 5, 7)}, "channel 2: segment 0 block 5: status bit 2 set"),
    # bit 2 clear on channel 3 after a request for t = 6
    (REQUESTS | {(3, 5, 6)}, "channel 3: request for t = 6"),
    # the refusal shown one header before its request
    (REQUESTS - {(1, 5, 4)} | {(1, 6, 4)}, "channel 1: segment 0 block 5: status bit 2 set"),
    # the refusal shown one header after its request
    (REQUESTS - {(2, 5, 7)} | {(2, 4, 7)}, "channel 2: segment 0 block 5: status bit 2 set"),
])
def test_wrong_status_bit_2_fails(tmp_path, listed, message):
    code, output = run_request_compare(*request_case(tmp_path, listed))
    assert code == 1, output
    assert message in output, output


# Two line starts, the first cut off by a restart after the headers of blocks
# 9 to 11 were built and before their slots left. Channel 1 is granted t = 3
# and channel 2 refused t = 7 at the cut header of block 10, and channel 3
# asks for t = 6 after the last header built. After the restart block 0 of
# channel 1 announces t = 3 again, the refusal of channel 2 is lost with its
# header, and that of channel 3 shows in block 0.
CUT_REQUESTS = [(1, 10, 3), (2, 10, 7)]
LATE_REQUEST = (3, 6)
RESTART_ANNOUNCED = {1: {0: 3}, 3: {0: 6}}


def late_request_cycle():
    """An event cycle whose request arrives after the last header built before the restart."""
    slot_cycle = REQUEST_TRAINING + 8
    end = slot_cycle + REQUEST_BLOCKS * SLOTS_PER_BLOCK * 4
    built = compare.header_window(slot_cycle, REQUEST_BLOCKS + 2)[1]
    assert compare.header_window(slot_cycle, REQUEST_BLOCKS + 3)[0] > end
    return round((built + end) / 2 + compare.REQUEST_EVENT_DELAY - sum(compare.REQUEST_ARRIVAL) / 2)


def restart_case(folder, announced):
    first = scenario.Segment(training=REQUEST_TRAINING, cycles=REQUEST_BLOCKS * SLOTS_PER_BLOCK * 4)
    second = scenario.Segment(training=REQUEST_TRAINING, cycles=6 * SLOTS_PER_BLOCK * 4, requests=announced)
    lanes, sent = scenario.make_capture([first, second], t=2, seed=7)
    events = [[(request_cycle(c, k), f"rate_request {c} {t}") for c, k, t in CUT_REQUESTS]
              + [(late_request_cycle(), f"rate_request {LATE_REQUEST[0]} {LATE_REQUEST[1]}")], []]
    line = folder / "restart_line.txt"
    cells = folder / "restart_cells.txt"
    linefile.write_line_file(line, lanes, events)
    linefile.write_cell_file(cells, sent)
    return line, cells


def test_requests_cut_off_by_a_restart_pass(tmp_path):
    code, output = run_request_compare(*restart_case(tmp_path, RESTART_ANNOUNCED))
    assert code == 0, output
    assert ("2 at a header cut off by a restart and checked at block 0 after it, 0 not checked, status bit 2 "
            "in 1 header(s)") in output, output


@pytest.mark.parametrize("announced, message", [
    # the change granted at the cut header not announced again
    ({3: {0: 6}}, "channel 1: segment 1 block 0 after a restart: countdown 0, pending t 2"),
    # announced with another t
    ({1: {0: 4}, 3: {0: 6}}, "channel 1: segment 1 block 0 after a restart: countdown 4, pending t 4"),
    # the refusal shown although its header was built and cut off
    ({1: {0: 3}, 2: {0: 7}, 3: {0: 6}}, "channel 2: segment 1 block 0: status bit 2 set"),
    # the refusal judged after the last header built not shown at block 0
    ({1: {0: 3}}, "channel 3: request for t = 6"),
])
def test_wrong_header_after_a_restart_fails(tmp_path, announced, message):
    code, output = run_request_compare(*restart_case(tmp_path, announced))
    assert code == 1, output
    assert message in output, output


def test_unlisted_announcement_fails():
    # the committed case announces a change on channel 3 that no event lists
    result = subprocess.run(
        [sys.executable, "-m", "fecmodel.compare", "--line", LINE, "--cells", CELLS, "--requests-listed"],
        capture_output=True, text=True, timeout=120)
    assert result.returncode == 1
    assert "segment 0 block 1: countdown 4 announced" in result.stdout


def header_slot(block, countdown, pending_t, refused, previous, restart=False, t=2):
    header = SimpleNamespace(t=t, countdown=countdown, pending_t=pending_t,
                             status=frame.STATUS_REFUSED if refused else 0)
    return compare.HeaderSlot(0, block, 4096 * block, 4096 * block + 1000, header, previous, restart)


@pytest.mark.parametrize("shown, good", [
    # the second request finds the first held and is refused
    ((4, 3, True), True),
    ((4, 3, False), False),
])
def test_request_behind_a_held_one(shown, good):
    slots = [header_slot(0, 0, 2, False, 0), header_slot(1, *shown, previous=0)]
    requests = [compare.RateRequest(2000, 0, 3, 1990, 2000), compare.RateRequest(2100, 0, 4, 2090, 2100)]
    assert (compare.check_channel_requests(slots, requests, 4) == []) == good


@pytest.mark.parametrize("refused, good", [(False, True), (True, False)])
def test_restart_announcement_needs_no_request(refused, good):
    # block 0 after a restart repeats a change that was counting down
    slots = [header_slot(0, 4, 3, refused, None, restart=True), header_slot(1, 3, 3, False, 4)]
    assert (compare.check_channel_requests(slots, [], 4) == []) == good


def test_request_timing_follows_its_parts():
    # functional specification, section 4.3, in line cycles of 20/3 ns
    management, core = 3.0, 5 / 3
    late_resolution = management + core
    arrival = (3 * management + 2 * core, 4 * management + 3 * core + late_resolution)
    assert compare.REQUEST_ARRIVAL == pytest.approx(arrival, abs=0.05)

    slots = 4 * SLOTS_PER_BLOCK - (4 * 253 + 3) + 67
    decided = 4 * slots + 4 + 2
    late_words = compare.FRAMER_STALLS * core
    built = (1 + 4 * core + 2052 * core, 1 + core + 4 * core + 2052 * core + late_words)
    lead = (decided - built[1], decided - built[0])
    assert compare.HEADER_LEAD == pytest.approx(lead, abs=0.05)
    assert compare.REQUEST_EVENT_DELAY == 1600 * 150 // 1000


# Two line starts, channel 1 granted t = 4 at block CHANGE_BLOCK of the
# first, so its countdown 0 header is that of block CHANGE_BLOCK + 4. The
# first line start stops after END_SLOT slots, and block 0 of the second
# shows the t, pending t and countdown given.
CHANGE_BLOCK = 8
UNDONE = {"rates": {1: 2}, "requests": {1: {0: 4}}}
KEPT = {"rates": {1: 4}}


def countdown_slots(change_block):
    """Line slots at which the countdown 0 header is built at the latest and the rows of headers leave whole."""
    slot_cycle = REQUEST_TRAINING + 8
    built = (compare.header_window(slot_cycle, change_block + 4)[1] - slot_cycle) / 4
    whole = {k: SLOTS_PER_BLOCK * k + 1 + 15 * 130 + 1 for k in range(change_block, change_block + 5)}
    limit = SLOTS_PER_BLOCK * (change_block + 4) + 1 + compare.UNDO_SLOT
    return built, whole, limit


def cut_change_case(folder, change_block, end_slot, block_zero, listed=True):
    first = scenario.Segment(training=REQUEST_TRAINING, cycles=4 * end_slot, requests={1: {change_block: 4}})
    second = scenario.Segment(training=REQUEST_TRAINING, cycles=3 * SLOTS_PER_BLOCK * 4, **block_zero)
    lanes, sent = scenario.make_capture([first, second], t=2, seed=11)
    events = [[(request_cycle(1, change_block), "rate_request 1 4")] if listed else [], []]
    line = folder / "cut_change_line.txt"
    cells = folder / "cut_change_cells.txt"
    linefile.write_line_file(line, lanes, events)
    linefile.write_cell_file(cells, sent)
    return line, cells


def test_countdown_windows_follow_the_slots():
    built, whole, limit = countdown_slots(CHANGE_BLOCK)
    # the countdown 0 header is built before the row of the countdown 4 header leaves
    assert built < whole[CHANGE_BLOCK] - 50
    # the limit lies 64 slots after the countdown 1 header leaves, 960 before the countdown 0 one
    assert limit == whole[CHANGE_BLOCK + 3] + 64 - 1
    assert limit == whole[CHANGE_BLOCK + 4] - 960 - 1


RESTART_LINE = "restarts 1, block 0 judged against the last whole header on channels 0 to 3: 1, 1, 1, 1"


@pytest.mark.parametrize("where, block_zero, messages", [
    # stopped after the countdown 0 header was built, before the countdown 4 header left
    ("before the countdown 4 header", UNDONE, []),
    ("before the countdown 4 header", KEPT, [
        "channel 1: segment 1 block 0 after a restart is coded at t = 4, but the last header that left the "
        "line whole before it (segment 0 block 7) shows t 2, pending t 2, countdown 0, which allows t = 2",
        "channel 1: segment 1 block 0 after a restart: countdown 0, pending t 4, status bit 2 0, t 4, where "
        "the rate state and requests before it give countdown 4, pending t 4, status bit 2 0, t 2"]),
    # stopped well past the limit, before the countdown 0 header left
    ("past the limit", KEPT, []),
    ("past the limit", UNDONE, [
        "channel 1: segment 1 block 0 after a restart: countdown 4, pending t 4, status bit 2 0, t 2, where "
        "the rate state and requests before it give countdown 0, pending t 4, status bit 2 0, t 4"]),
    # stopped just before the limit
    ("before the limit", UNDONE, []),
    ("before the limit", KEPT, ["channel 1: segment 1 block 0 after a restart: countdown 0, pending t 4"]),
    # stopped near the limit, where either is allowed
    ("just before the limit", UNDONE, []),
    ("just before the limit", KEPT, []),
    ("just past the limit", UNDONE, []),
    ("just past the limit", KEPT, []),
    # stopped after the countdown 0 header left
    ("after the countdown 0 header", KEPT, []),
    ("after the countdown 0 header", UNDONE, [
        "channel 1: segment 1 block 0 after a restart is coded at t = 2, but the last header that left the "
        "line whole before it (segment 0 block 12) shows t 4, pending t 4, countdown 0, which allows t = 4"]),
])
def test_block_zero_after_a_cut_change(tmp_path, where, block_zero, messages):
    built, whole, limit = countdown_slots(CHANGE_BLOCK)
    end = {"before the countdown 4 header": round((built + whole[CHANGE_BLOCK]) / 2),
           "past the limit": limit + 300,
           "before the limit": limit - 20,
           "just before the limit": limit - 3,
           "just past the limit": limit + 10,
           "after the countdown 0 header": whole[CHANGE_BLOCK + 4] + 200}[where]
    code, output = run_request_compare(*cut_change_case(tmp_path, CHANGE_BLOCK, end, block_zero))
    assert RESTART_LINE in output, output
    if messages:
        assert code == 1, output
        for message in messages:
            assert message in output, output
    else:
        assert code == 0, output


def test_far_end_judge_without_listed_requests(tmp_path):
    built, whole, limit = countdown_slots(CHANGE_BLOCK)
    line, cells = cut_change_case(tmp_path, CHANGE_BLOCK, round((built + whole[CHANGE_BLOCK]) / 2), KEPT,
                                  listed=False)
    code, output = run_compare(line, cells)
    assert code == 1, output
    assert "channel 1: segment 1 block 0 after a restart is coded at t = 4" in output, output
    assert "rate requests" not in output


def test_restart_without_a_whole_header_is_reported(tmp_path):
    # the first line start stops before any header row has reached lane 15
    line, cells = cut_change_case(tmp_path, 0, 1500, {}, listed=False)
    code, output = run_compare(line, cells)
    assert code == 1, output
    assert ("restarts 1, block 0 judged against the last whole header on channels 0 to 3: 0, 0, 0, 0; "
            "not judged: 1, 1, 1, 1") in output, output
    assert "channel 1: restart not judged at segment 1 (no whole header before it)" in output, output
    assert "channel 2: none of the 1 restart(s) has a whole header before it" in output, output
