#!/usr/bin/env python3
# ============================================================================
# release_verdict.py
# Release verdict from the recorded checks
# ============================================================================
# usage: release_verdict.py RESULTS SEED PNR
import json
import pathlib
import sys

results = pathlib.Path(sys.argv[1])
seed = int(sys.argv[2])
pnr = pathlib.Path(sys.argv[3])

CHECKS = ("model", "top_release", "coverage", "gate", "xcheck")

# Targets of the functional specification, section 8.1. A seed meets the
# release bar only where every clock reaches 5% above its target.
#  clock                target   bar (MHz)
CLOCKS = {
    "client_word_clock": (150.0,  157.5),
    "core_clock":        ( 90.0,   94.5),
    "line_word_clock":   (150.0,  157.5),
    "management_clock":  ( 50.0,   52.5),
}


def outcome(name):
    status = results / f"{name}.status"
    if not status.is_file():
        return "did not run"
    text = status.read_text().strip()
    return "pass" if text.startswith("pass") else text


def clock_margins(report):
    lines, problems = [], []
    try:
        fmax = json.loads(report.read_text())["fmax"]
        figures = {name: (float(value["achieved"]), float(value["constraint"])) for name, value in fmax.items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return lines, [f"no clock figures in {report} ({type(error).__name__}: {error})"]

    for clock, (target, bar) in CLOCKS.items():
        names = [name for name in figures if name.split("$")[-1] == clock]
        if len(names) != 1:
            problems.append(f"{clock}: {len(names)} figures in the report, expected 1")
            lines.append(f"    {clock:<20} {'-':>8}      target {target:6.1f}  {'-':>7}  FAIL")
            continue
        achieved, constraint = figures[names[0]]
        margin = 100.0 * (achieved / target - 1.0)
        verdict = "pass"
        if constraint < target:
            problems.append(f"{clock}: constrained at {constraint:.2f} MHz, below its target of {target:.1f} MHz")
            verdict = "FAIL"
        if achieved < bar:
            problems.append(f"{clock}: {achieved:.2f} MHz is {margin:+.1f}% on {target:.1f} MHz, "
                            f"under the bar of {bar:.1f} MHz")
            verdict = "FAIL"
        lines.append(f"    {clock:<20} {achieved:8.2f} MHz  target {target:6.1f}  {margin:+6.1f}%  {verdict}")
    return lines, problems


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
    lines, problems = clock_margins(pnr / f"seed{current}" / "report.json")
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
