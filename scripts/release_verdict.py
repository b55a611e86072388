#!/usr/bin/env python3
# ============================================================================
# release_verdict.py
# Release verdict from the recorded checks
# ============================================================================
# usage: release_verdict.py RESULTS SEED PNR
import pathlib
import sys

from clock_bar import clock_margins

results = pathlib.Path(sys.argv[1])
seed = int(sys.argv[2])
pnr = pathlib.Path(sys.argv[3])

CHECKS = ("model", "top_release", "coverage", "gate", "xcheck")


def outcome(name):
    status = results / f"{name}.status"
    if not status.is_file():
        return "did not run"
    text = status.read_text().strip()
    return "pass" if text.startswith("pass") else text


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

failures = []
verdicts = (results / "verdicts").read_text() if (results / "verdicts").is_file() else ""
print(f"  {'ci':<16} {'pass' if 'ci 0' in verdicts else 'FAIL'}")
if "ci 0" not in verdicts:
    failures.append("continuous-integration checks")
for name in CHECKS:
    text = outcome(name)
    print(f"  {name:<16} {text}")
    if text != "pass":
        failures.append(name)

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

seeds = [seed + offset for offset in range(4)]
clean = {}
for current in seeds:
    parts = {kind: outcome(f"{kind}_seed{current}") for kind in ("pnr", "crossing", "hold")}
    lines, problems, _ = clock_margins(pnr / f"seed{current}" / "report.json")
    parts["bar"] = "pass" if not problems else "FAIL"
    clean[current] = all(text == "pass" for text in parts.values())
    detail = ", ".join(f"{kind} {text}" for kind, text in parts.items())
    print(f"  seed {current:<11} {'pass' if clean[current] else 'FAIL'} ({detail})")
    for line in lines:
        print(line)
    for problem in problems:
        print(f"    FAIL  seed {current}: {problem}")
if not clean[seed]:
    failures.append(f"committed seed {seed}")
if not any(clean[current] for current in seeds[1:]):
    failures.append("no other seed meets every clock with the bar")

for failure in failures:
    print(f"  FAIL  {failure}")
total = 1 + len(CHECKS) + 2
print(f"release: {total - len(failures)} of {total} passed")
sys.exit(1 if failures else 0)
