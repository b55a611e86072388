# ============================================================================
# test_closure_report.py
# Seed table of the release and variant netlists
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "closure_report.py"

CLOCKS = {"client_word_clock": 165.0, "core_clock": 110.0, "line_word_clock": 170.0, "management_clock": 140.0}
TARGETS = {"client_word_clock": 150.01, "core_clock": 90.01, "line_word_clock": 150.01, "management_clock": 50.0}


def critical_path(clock):
    return (f"Info: Critical path report for clock '$glbnet${clock}' (posedge -> posedge):\n"
            f"Info:   clk-to-q  0.40  0.40 Source {clock}_source.Q\n"
            f"Info:    routing  3.00  3.40 Net {clock}_net (1,1) -> (9,9)\n"
            f"Info:      setup  0.00  3.40 Source {clock}_sink.DI\n"
            f"Info: 0.40 ns logic, 3.00 ns routing\n")


def seed_run(folder, figures, hold="hold: 100 checks, 0 violations, worst slack 40 ps"):
    folder.mkdir(parents=True)
    fmax = {f"$glbnet${clock}": {"achieved": value, "constraint": TARGETS[clock]} for clock, value in figures.items()}
    (folder / "report.json").write_text(json.dumps({"fmax": fmax}))
    (folder / "summary.json").write_text(json.dumps({"problems": []}))
    (folder / "pack.txt").write_text("usercode: pass mortarboard.bit: USERCODE 0x00020400\n")
    (folder / "hold.txt").write_text(f"{hold}\nhold rc 0\n")
    (folder / "crossing.txt").write_text("cdc routed: 12 pairs, 0 failures\ncrossing rc 0\n")
    (folder / "nextpnr.log").write_text("".join(critical_path(clock) for clock in figures))


def run_report(build):
    result = subprocess.run([sys.executable, str(SCRIPT), str(build), "4", "5"],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result


def test_every_seed_meets_the_bar(tmp_path):
    for kind in ("release", "variant"):
        for seed in (4, 5):
            seed_run(tmp_path / kind / f"seed{seed}", CLOCKS)
    result = run_report(tmp_path)
    assert result.returncode == 0
    assert "closure: 4 of 4 seed runs" in result.stdout
    assert "lowest client_word, variant netlist: 165.00 MHz on seed 4" in result.stdout


def test_a_variant_seed_under_the_bar_fails(tmp_path):
    for kind in ("release", "variant"):
        for seed in (4, 5):
            figures = dict(CLOCKS)
            if kind == "variant" and seed == 5:
                figures["client_word_clock"] = 154.5
            seed_run(tmp_path / kind / f"seed{seed}", figures)
    result = run_report(tmp_path)
    assert result.returncode == 1
    assert "FAIL  variant seed 5: client_word_clock: 154.50 MHz" in result.stdout
    assert "lowest client_word, variant netlist: 154.50 MHz on seed 5" in result.stdout


def test_a_hold_violation_or_a_missing_clock_fails(tmp_path):
    for kind in ("release", "variant"):
        for seed in (4, 5):
            figures = dict(CLOCKS)
            if kind == "release" and seed == 5:
                del figures["management_clock"]
            hold = "hold: 100 checks, 2 violations, worst slack -12 ps" if (kind, seed) == ("variant", 4) else \
                "hold: 100 checks, 0 violations, worst slack 40 ps"
            seed_run(tmp_path / kind / f"seed{seed}", figures, hold)
    result = run_report(tmp_path)
    assert result.returncode == 1
    assert "FAIL  variant seed 4: hold check: hold: 100 checks, 2 violations" in result.stdout
    assert "FAIL  release seed 5: management_clock: 0 figures in the report" in result.stdout
    assert "closure: 2 of 4 seed runs" in result.stdout
