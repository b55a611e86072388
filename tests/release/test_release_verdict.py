# ============================================================================
# test_release_verdict.py
# Release verdict against the 5% clock bar
# ============================================================================

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "release_verdict.py"
CASES = ROOT / "tests" / "cases"
SEED = 6
CHECKS = ("model", "top_release", "coverage", "gate", "xcheck")


def release_folder(tmp_path, reports):
    results = tmp_path / "results"
    pnr = tmp_path / "pnr"
    results.mkdir()
    (results / "verdicts").write_text("ci 0\n")
    for name in CHECKS:
        (results / f"{name}.status").write_text("pass 10\n")
    for offset, report in enumerate(reports):
        seed = SEED + offset
        for kind in ("pnr", "crossing", "hold"):
            (results / f"{kind}_seed{seed}.status").write_text("pass 10\n")
        (pnr / f"seed{seed}").mkdir(parents=True)
        if report is not None:
            shutil.copy(report, pnr / f"seed{seed}" / "report.json")
    return results, pnr


def run_verdict(results, pnr):
    result = subprocess.run([sys.executable, str(SCRIPT), str(results), str(SEED), str(pnr)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result


def seed_block(output, seed):
    match = re.search(rf"^  seed {seed} .*?(?=^  \S|\Z)", output, re.MULTILINE | re.DOTALL)
    assert match, f"no block for seed {seed}"
    return match.group(0)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def test_every_clock_above_the_bar_passes(tmp_path):
    result = run_verdict(*release_folder(tmp_path, [CASES / "release_report_pass.json"] * 4))
    assert result.returncode == 0
    assert "release: 8 of 8 passed" in result.stdout
    for seed in range(SEED, SEED + 4):
        block = seed_block(result.stdout, seed)
        assert "bar pass" in block
        assert re.search(r"client_word_clock\s+163\.11 MHz\s+target\s+150\.0\s+\+8\.7%\s+pass", block)
        assert re.search(r"core_clock\s+116\.77 MHz\s+target\s+90\.0\s+\+29\.7%\s+pass", block)
        assert re.search(r"line_word_clock\s+184\.03 MHz\s+target\s+150\.0\s+\+22\.7%\s+pass", block)
        assert re.search(r"management_clock\s+146\.01 MHz\s+target\s+50\.0\s+\+192\.0%\s+pass", block)


def test_clock_three_percent_above_target_fails(tmp_path):
    result = run_verdict(*release_folder(tmp_path, [CASES / "release_report_core_under_bar.json"] * 4))
    assert result.returncode == 1
    block = seed_block(result.stdout, SEED)
    assert "bar FAIL" in block
    assert re.search(r"core_clock\s+92\.70 MHz\s+target\s+90\.0\s+\+3\.0%\s+FAIL", block)
    assert "under the bar of 94.5 MHz" in block
    assert f"FAIL  committed seed {SEED}" in result.stdout
    assert "FAIL  no other seed meets every clock with the bar" in result.stdout
    assert "release: 6 of 8 passed" in result.stdout


def test_missing_clock_fails(tmp_path):
    result = run_verdict(*release_folder(tmp_path, [CASES / "release_report_no_management.json"] * 4))
    assert result.returncode == 1
    block = seed_block(result.stdout, SEED)
    assert "bar FAIL" in block
    assert "management_clock: 0 figures in the report, expected 1" in block
    assert f"FAIL  committed seed {SEED}" in result.stdout


def test_committed_seed_under_the_bar_fails_alone(tmp_path):
    reports = [CASES / "release_report_core_under_bar.json"] + [CASES / "release_report_pass.json"] * 3
    result = run_verdict(*release_folder(tmp_path, reports))
    assert result.returncode == 1
    assert f"FAIL  committed seed {SEED}" in result.stdout
    assert "no other seed" not in result.stdout
    assert "release: 7 of 8 passed" in result.stdout


def test_one_other_seed_over_the_bar_is_enough(tmp_path):
    reports = [CASES / "release_report_pass.json", CASES / "release_report_core_under_bar.json",
               CASES / "release_report_no_management.json", CASES / "release_report_pass.json"]
    result = run_verdict(*release_folder(tmp_path, reports))
    assert result.returncode == 0
    assert "bar FAIL" in seed_block(result.stdout, SEED + 1)
    assert "bar FAIL" in seed_block(result.stdout, SEED + 2)
    assert "release: 8 of 8 passed" in result.stdout


def test_clock_exactly_at_the_bar_passes(tmp_path):
    report = json.loads((CASES / "release_report_pass.json").read_text())
    report["fmax"]["$glbnet$core_clock"]["achieved"] = 94.5
    report["fmax"]["$glbnet$line_word_clock"]["achieved"] = 157.5
    path = tmp_path / "at_bar.json"
    path.write_text(json.dumps(report))
    result = run_verdict(*release_folder(tmp_path, [path] * 4))
    assert result.returncode == 0
    assert re.search(r"core_clock\s+94\.50 MHz\s+target\s+90\.0\s+\+5\.0%\s+pass", result.stdout)


def test_constraint_below_its_target_fails(tmp_path):
    report = json.loads((CASES / "release_report_pass.json").read_text())
    report["fmax"]["$glbnet$client_word_clock"]["constraint"] = 140.0
    path = tmp_path / "eased.json"
    path.write_text(json.dumps(report))
    result = run_verdict(*release_folder(tmp_path, [path] * 4))
    assert result.returncode == 1
    assert "client_word_clock: constrained at 140.00 MHz, below its target of 150.0 MHz" in result.stdout


def test_missing_or_unreadable_report_fails(tmp_path):
    broken = tmp_path / "broken.json"
    broken.write_text("{\"fmax\": ")
    result = run_verdict(*release_folder(tmp_path, [None, broken, None, None]))
    assert result.returncode == 1
    assert "no clock figures in" in seed_block(result.stdout, SEED)
    assert "JSONDecodeError" in seed_block(result.stdout, SEED + 1)
    assert "release: 6 of 8 passed" in result.stdout
