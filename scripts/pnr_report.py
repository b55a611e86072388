#!/usr/bin/env python3
# ============================================================================
# pnr_report.py
# Extract place-and-route figures and judge them
# ============================================================================
import json
import pathlib
import re
import sys

CLOCKS = ["client_word_clock", "core_clock", "line_word_clock", "management_clock"]

# bank RAM sites of the floorplan
BANK_NAME    = re.compile(r"interleaver\.g_bank\[(\d+)\]\.")
BANK_RAMS    = 24
FIRST_COLUMN = 78
UPPER_ROWS   = (22, 46)
LOWER_ROWS   = (46, 70)


def read_cells(path):
    cells = {}
    for line in path.read_text().splitlines():
        x, y, kind, name = line.split(maxsplit=3)
        cells[name] = (int(x), int(y), kind)
    return cells

build = pathlib.Path(sys.argv[1])
seed, route_status, pack_status = sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
problems = []

log_path = build / "nextpnr.log"
log = log_path.read_text(errors="replace") if log_path.is_file() else ""
if not log:
    problems.append("no nextpnr log")

# utilization, last report in the log
utilization = {}
blocks = log.split("Device utilisation:")
if len(blocks) > 1:
    for line in blocks[-1].splitlines()[1:40]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", line)
        if match:
            utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))
else:
    problems.append("no utilization section")

# clocks, last report in the log (after routing)
fmax = {}
for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log):
    fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
for clock in CLOCKS:
    if not any(clock in name for name in fmax):
        problems.append(f"no Fmax line for {clock}")
for name, (achieved, target, verdict) in fmax.items():
    if verdict != "PASS":
        problems.append(f"{name}: {achieved:.2f} MHz against {target:.2f} MHz")

crossings = {}
for match in re.finditer(r"Max delay (.+?)\s+->\s+(.+?)\s*: ([\d.]+) ns", log):
    crossings[f"{match.group(1).strip()} -> {match.group(2).strip()}"] = float(match.group(3))

# pinned bank RAMs against the placement
placed, pinned = {}, {}
for name, target in (("placement.txt", placed), ("pinned.txt", pinned)):
    path = build / name
    try:
        target.update(read_cells(path))
    except (OSError, ValueError) as error:
        problems.append(f"{name} unreadable: {error}")
banks = [name for name, (_, _, kind) in placed.items() if kind == "DP16KD" and BANK_NAME.match(name)]
if len(banks) != BANK_RAMS:
    problems.append(f"{len(banks)} bank RAMs placed, expected {BANK_RAMS}")
if len(pinned) != BANK_RAMS:
    problems.append(f"{len(pinned)} bank RAMs pinned, expected {BANK_RAMS}")
displaced = []
for name in sorted(banks):
    if name not in pinned:
        problems.append(f"bank RAM {name} not pinned")
for name, (x, y, _) in sorted(pinned.items()):
    match = BANK_NAME.match(name)
    lane = int(match.group(1)) if match else -1
    rows = UPPER_ROWS if 0 <= lane < 8 else LOWER_ROWS if 8 <= lane < 16 else ()
    if x < FIRST_COLUMN or y not in rows:
        problems.append(f"{name} pinned at ({x}, {y}), outside the bank sites of its lane")
    if name not in placed:
        problems.append(f"pinned RAM {name} not placed")
    elif placed[name][:2] != (x, y):
        displaced.append(name)
        problems.append(f"{name} placed at ({placed[name][0]}, {placed[name][1]}), pinned at ({x}, {y})")

if route_status != 0:
    problems.append(f"nextpnr exit {route_status}")
if pack_status != 0:
    pack_log = build / "pack.txt"
    reason = pack_log.read_text(errors="replace").strip().splitlines()[-1:] if pack_log.is_file() else []
    problems.append("bitstream not packed" + (f" ({reason[0]})" if reason else ""))

seconds = (build / "seconds").read_text().strip() if (build / "seconds").is_file() else "?"
summary = {
    "seed": seed, "seconds": seconds, "utilization": utilization,
    "fmax": {name: {"achieved": a, "target": t, "verdict": v} for name, (a, t, v) in fmax.items()},
    "crossings_ns": crossings,
    "bank_rams": {"pinned": len(pinned), "displaced": len(displaced)},
    "problems": problems,
}
(build / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

print(f"seed {seed}, {seconds} s")
for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO"):
    if name in utilization:
        used, total = utilization[name]
        print(f"  {name:<14} {used:>6} / {total}")
print(f"  bank RAMs      {len(pinned):>6} pinned, {len(displaced)} displaced")
for name, (achieved, target, verdict) in sorted(fmax.items()):
    print(f"  {name:<40} {achieved:8.2f} MHz  target {target:7.2f}  {verdict}")
for name, delay in sorted(crossings.items()):
    print(f"  crossing {name}: {delay:.2f} ns")
for problem in problems:
    print(f"  PROBLEM: {problem}")
sys.exit(1 if problems else 0)
