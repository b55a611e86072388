#!/bin/sh
# ============================================================================
# line_ooc.sh
# Out-of-context synthesis and place and route of the line side
# ============================================================================
# usage: syn/line_ooc.sh [build folder] [seed]
# LINE_OOC_CLOCKS=line,core,management (MHz) overrides the targets of
# syn/line_ooc.py.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/line_ooc}
seed=${2:-1}
mkdir -p "$build"
cd "$root"
rm -f "$build/nextpnr.log" "$build/report.json"

# Synthesis
sources="rtl/common/synchronizer.sv rtl/common/gray_pointer_sync.sv rtl/common/reset_sync.sv
         rtl/interleaver/row_bus.sv rtl/interleaver/interleaver_writer.sv
         rtl/interleaver/interleaver_bank.sv rtl/interleaver/diagonal_interleaver.sv
         rtl/line/line_control.sv rtl/line/line_lane.sv rtl/line/line_transmitter.sv
         rtl/prbs/prbs_generator.sv rtl/prbs/generator_registers.sv rtl/prbs/line_test_registers.sv
         rtl/management/register_crossing.sv rtl/management/line_registers.sv syn/line_ooc.sv"
yosys -q -l "$build/yosys.log" -p "$(echo read_slang $sources --top line_ooc -D SYNTHESIS);
    synth_ecp5 -nowidelut -top line_ooc -json $build/line_ooc.json;
    tee -q -o $build/utilisation.txt stat"

# Sixteen lane banks, 24 block RAMs
if ! rams=$(awk '$2 == "LUT4" { found = 1 }
                 $2 ~ /^(DP16KD|PDPW16KD)$/ { n += $1 }
                 END { if (!found) exit 1; print n + 0 }' "$build/utilisation.txt"); then
    echo "line_ooc: no cell counts in $build/utilisation.txt" >&2
    exit 1
fi
if [ "$rams" -ne 24 ]; then
    echo "line_ooc: $rams block RAMs, expected 24" >&2
    exit 1
fi

# Place and route
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --placer static --seed "$seed" --threads 1 \
    --json "$build/line_ooc.json" \
    --pre-pack syn/line_ooc.py \
    --report "$build/report.json" \
    --log "$build/nextpnr.log" --quiet || status=$?

# Every clock must appear in the routed report and meet its target
python3 - "$build" "$seed" "$status" <<'PYTHON'
import json
import re
import sys
from pathlib import Path

build, seed, status = Path(sys.argv[1]), sys.argv[2], int(sys.argv[3])
log_path = build / "nextpnr.log"
log = log_path.read_text(errors="replace") if log_path.is_file() else ""
problems = [] if status == 0 else [f"nextpnr exited with {status}"]

fmax = {}
for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log):
    fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))

paths = {}
report_path = build / "report.json"
if report_path.is_file():
    for path in json.loads(report_path.read_text())["critical_paths"]:
        if path["from"] == path["to"]:
            paths[path["from"].split()[-1]] = path["path"]

for clock in ("line_clock", "core_clock", "management_clock"):
    if clock not in fmax:
        problems.append(f"no routed figure for {clock}")
        continue
    achieved, target, verdict = fmax[clock]
    if verdict != "PASS":
        problems.append(f"{clock} at {achieved:.2f} MHz misses {target:.2f} MHz")
    steps = paths.get(clock)
    if not steps:
        problems.append(f"no critical path for {clock} in {report_path}")
        continue
    logic = sum(step["delay"] for step in steps if step["type"] != "routing")
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    print(f"seed {seed}  {clock:<17} {achieved:7.2f} MHz  target {target:7.2f}  "
          f"logic {logic:5.2f} ns  routing {routing:5.2f} ns  "
          f"{steps[0]['from']['cell']}.{steps[0]['from']['port']} -> "
          f"{steps[-1]['to']['cell']}.{steps[-1]['to']['port']}")

for problem in problems:
    print(f"line_ooc: seed {seed}: {problem}", file=sys.stderr)
sys.exit(1 if problems else 0)
PYTHON

grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$build/nextpnr.log"
