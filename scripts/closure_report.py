#!/usr/bin/env python3
# ============================================================================
# closure_report.py
# Side-by-side seed table of the release and variant netlists
# ============================================================================
# usage: closure_report.py BUILD SEED...
import json
import pathlib
import re
import sys

from clock_bar import CLOCKS, clock_margins

build = pathlib.Path(sys.argv[1])
seeds = [int(seed) for seed in sys.argv[2:]]
KINDS = ("release", "variant")

PATH_TITLE = re.compile(r"Critical path report for clock '(?:\$glbnet\$)?([^']+)'")
PATH_SOURCE = re.compile(r"Info:\s+(?:clk-to-q|logic|setup)\s+[\d.]+\s+[\d.]+\s+Source\s+(\S+)")
PATH_SPLIT = re.compile(r"Info:\s+([\d.]+) ns logic, ([\d.]+) ns routing")


def limiting_paths(log):
    """First source, last sink and the logic/routing split of each clock's critical path."""
    paths, clock, cells = {}, None, []
    for line in log.read_text(errors="replace").splitlines():
        title = PATH_TITLE.search(line)
        if title:
            clock, cells = title.group(1), []
            continue
        if "Critical path report" in line:
            clock = None
            continue
        if clock is None:
            continue
        source = PATH_SOURCE.search(line)
        if source:
            cells.append(source.group(1))
        split = PATH_SPLIT.search(line)
        if split and cells:
            paths[clock] = (cells[0], cells[-1], float(split.group(1)), float(split.group(2)))
            clock = None
    return paths


def last_line(path, prefix):
    if not path.is_file():
        return None
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.startswith(prefix)]
    return lines[-1] if lines else None


failures = []
table = {}
details = []
for kind in KINDS:
    for seed in seeds:
        run = build / kind / f"seed{seed}"
        name = f"{kind} seed {seed}"
        lines, problems, achieved = clock_margins(run / "report.json")
        table[kind, seed] = achieved
        try:
            summary = json.loads((run / "summary.json").read_text())
            problems += [f"place and route: {problem}" for problem in summary["problems"]]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"no place-and-route summary ({type(error).__name__})")
        if last_line(run / "pack.txt", "usercode: pass") is None:
            problems.append("bitstream USERCODE not read back")
        hold = last_line(run / "hold.txt", "hold:")
        if last_line(run / "hold.txt", "hold rc 0") is None or hold is None or ", 0 violations" not in hold:
            problems.append(f"hold check: {hold or 'no result'}")
        crossing = last_line(run / "crossing.txt", "cdc routed:")
        if last_line(run / "crossing.txt", "crossing rc 0") is None or crossing is None:
            problems.append(f"routed crossing check: {crossing or 'no result'}")
        paths = limiting_paths(run / "nextpnr.log") if (run / "nextpnr.log").is_file() else {}
        for clock in CLOCKS:
            if clock not in paths:
                problems.append(f"{clock}: no critical path in the log")
        details.append((name, hold, crossing, paths))
        failures += [f"{name}: {problem}" for problem in problems]

# clock table, the two netlists side by side
header = "| Clock (MHz) | " + " | ".join(f"{kind[0].upper()}{seed}" for kind in KINDS for seed in seeds) + " | Bar |"
print(header)
print("|---" * (len(KINDS) * len(seeds) + 2) + "|")
for clock, (target, bar) in CLOCKS.items():
    cells = []
    for kind in KINDS:
        for seed in seeds:
            value = table[kind, seed].get(clock)
            cells.append("-" if value is None else (f"**{value:.2f}**" if value < bar else f"{value:.2f}"))
    print(f"| {clock.replace('_clock', '')} | " + " | ".join(cells) + f" | {bar} |")
print()
for kind in KINDS:
    values = [(table[kind, seed].get("client_word_clock"), seed) for seed in seeds]
    values = [(value, seed) for value, seed in values if value is not None]
    if values:
        value, seed = min(values)
        print(f"lowest client_word, {kind} netlist: {value:.2f} MHz on seed {seed}")
    else:
        print(f"lowest client_word, {kind} netlist: no figure")
print()

# limiting path of every clock
for name, hold, crossing, paths in details:
    print(f"{name}: {hold or 'hold: no result'}; {crossing or 'cdc routed: no result'}")
    for clock in CLOCKS:
        key = clock
        if key in paths:
            source, sink, logic, routing = paths[key]
            print(f"    {clock:<18} {source} -> {sink} ({logic:.2f} ns logic, {routing:.2f} ns routing)")
print()
for failure in failures:
    print(f"FAIL  {failure}")
runs = len(KINDS) * len(seeds)
clean = runs - len({failure.split(":")[0] for failure in failures})
print(f"closure: {clean} of {runs} seed runs meet every clock with the bar, hold and crossings")
sys.exit(1 if failures else 0)
