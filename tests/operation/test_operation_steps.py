# ============================================================================
# test_operation_steps.py
# Step list of the operating manual's step tables
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "operation_steps.py"
CASES = ROOT / "tests" / "cases" / "operation"


def run(document, output, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(document), str(output), *extra],
                          capture_output=True, text=True, timeout=60)


def steps(path):
    return [line.split() for line in path.read_text().splitlines() if line.startswith("step ")]


# ----------------------------------------------------------------------------
# Good documents
# ----------------------------------------------------------------------------

def test_sample_steps(tmp_path):
    output = tmp_path / "sample.steps"
    result = run(CASES / "sample.rst", output)
    assert result.returncode == 0, result.stderr
    lines = output.read_text().splitlines()
    assert lines[1] == "procedure 1 Start-up"
    assert "procedure 2.1 Rate change of one channel" in lines
    rows = steps(output)
    assert len(rows) == 19
    assert [row[1:4] for row in rows[:2]] == [["1", "1", "1"], ["1", "1", "2"]]

    # a poll over a cell that runs onto a second line, three terms
    poll = rows[1]
    assert poll[4:9] == ["poll", "STATUS", "0010", "00000000", "200000000"]
    assert poll[14] == "3"
    assert poll[15:21] == ["LINE_PLL_LOCK[0]", "0", "0", "1", "eq", "1"]
    assert poll[27:33] == ["MANAGEMENT_PLL_LOCK[2]", "0", "2", "1", "eq", "1"]

    # write value with an underscore and a wait
    write = rows[4]
    assert write[4:9] == ["write", "ALARMS", "0014", "00000fff", "1000000"]

    # a channel register keeps its index in the name
    assert rows[7][5:8] == ["T_NEXT_1", "0140", "00000003"]

    # read for the record, then a rise of the same address in the second table
    assert rows[11][4:6] == ["read", "FLUSH_COUNT_1"] and rows[11][14] == "0"
    rise = rows[15]
    assert rise[1:4] == ["2.2", "2", "2"]
    assert rise[15:21] == ["FLUSH_COUNT[15:0]", "1", "0", "16", "ge", "1"]

    # a wait step
    assert rows[-2][4] == "wait" and rows[-2][8] == "20000000"


def test_every_event_phrase(tmp_path):
    output = tmp_path / "events.steps"
    result = run(CASES / "events.rst", output)
    assert result.returncode == 0, result.stderr
    events = [(row[8], *row[9:14]) for row in steps(output)]
    assert events == [
        ("50000000", "reset_release", "0", "0", "0", "0"),
        ("0", "line_pll_unlock", "0", "10000000", "0", "0"),
        ("0", "core_pll_unlock", "0", "2500000", "0", "0"),
        ("1000000000", "management_pll_unlock", "0", "7500000", "0", "0"),
        ("0", "client_clock_stop", "0", "43000", "0", "0"),
        ("0", "lane_break", "15", "2000000", "0", "0"),
        ("0", "cell_error", "3", "0", "0", "0"),
        ("0", "credit_overrun", "0", "0", "0", "0"),
        ("0", "lane_pattern", "6", "0", "3", "0"),
        ("0", "lane_inject", "6", "0", "0", "0"),
        ("0", "lane_idle", "6", "0", "0", "0"),
        ("0", "payload_pattern", "2", "0", "0", "1"),
        ("0", "payload_inject", "2", "0", "0", "0"),
        ("0", "payload_stop", "2", "0", "0", "0"),
        ("0", "underflow_force", "0", "0", "0", "0"),
        ("500000000000", "-", "0", "0", "0", "0"),
    ]


def test_sections_selected(tmp_path):
    output = tmp_path / "short.steps"
    result = run(CASES / "sample.rst", output, "--sections", "1", "2.2")
    assert result.returncode == 0, result.stderr
    assert {row[1] for row in steps(output)} == {"1", "2.2"}

    result = run(CASES / "sample.rst", output, "--sections", "1", "3.1")
    assert result.returncode == 1
    assert "no step table in section 3.1" in result.stderr


# ----------------------------------------------------------------------------
# Bad documents
# ----------------------------------------------------------------------------

BAD = [
    ("bad_time.rst", "cannot read the time '12 usec'"),
    ("bad_row.rst", "3 cells, a step row has Step, Access, Value and Wait"),
    ("bad_keyword.rst", "unknown Access keyword 'Modify'"),
    ("bad_event.rst", "unknown event phrase 'line reference stops'"),
    ("bad_event_value.rst", "lane 16 is outside 0 to 15"),
    ("poll_without_wait.rst", "a Poll needs a Wait"),
    ("bad_expectation.rst", "cannot read the expectation term 'LINE_PLL_LOCK = 1'"),
    ("wide_expectation.rst", "0x9 does not fit the 3 bits of T"),
    ("rise_first.rst", "has no earlier Read or Poll of 0x0114"),
    ("step_order.rst", "step 3 out of order, step 2 expected"),
    ("bad_address.rst", "names index 1, but 0x0108 is RATE_STATUS 0"),
    ("bad_write.rst", "cannot read the write value '0x1'"),
    ("no_tables.rst", "no step tables found"),
    ("no_header_rows.rst", "a step table needs ':header-rows: 1'"),
    ("unnumbered.rst", "the step table is not in a numbered section"),
]


@pytest.mark.parametrize("name, message", BAD, ids=[name for name, _ in BAD])
def test_bad_document_fails(tmp_path, name, message):
    output = tmp_path / "bad.steps"
    result = run(CASES / name, output)
    assert result.returncode == 1
    assert message in result.stderr
    assert not output.exists()


def test_missing_document_fails(tmp_path):
    result = run(tmp_path / "absent.rst", tmp_path / "absent.steps")
    assert result.returncode == 2
    assert "cannot read" in result.stderr
