#!/bin/sh
# ============================================================================
# framer_ooc.sh
# Out-of-context synthesis and place and route of the framer
# ============================================================================
# usage: syn/framer_ooc.sh [build folder] [seed] [t5]

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/framer_ooc}
seed=${2:-1}
mkdir -p "$build"
cd "$root"

# Synthesis
sources="rtl/common/*.sv rtl/framer/*.sv
         rtl/prbs/generator_registers.sv rtl/prbs/core_test_registers.sv"
parameters=
if [ "${3:-}" = t5 ]; then
    parameters="-G ENABLE_T5=1"
fi
yosys -q -l "$build/yosys.log" -p "$(echo read_slang $parameters $sources --top framer);
    synth_ecp5 -nowidelut -top framer -json $build/framer.json;
    tee -q -o $build/utilisation.txt stat"

# Header, counters and test registers are fabric only
# An expected count of zero would also match a report with no cell table, so
# the count is refused unless a LUT4 line was read.
if ! rams=$(awk '$2 == "LUT4" { found = 1 }
                 $2 ~ /^(DP16KD|PDPW16KD)$/ { n += $1 }
                 END { if (!found) exit 1; print n + 0 }' "$build/utilisation.txt"); then
    echo "framer_ooc: no cell counts in $build/utilisation.txt" >&2
    exit 1
fi
if [ "$rams" -ne 0 ]; then
    echo "framer_ooc: $rams block RAMs, expected 0" >&2
    exit 1
fi

# Place and route
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --placer static --seed "$seed" --threads 2 \
    --json "$build/framer.json" \
    --pre-pack syn/framer_ooc.py \
    --report "$build/report.json" \
    --log "$build/nextpnr.log" --quiet

grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$build/nextpnr.log"
grep "Max frequency" "$build/nextpnr.log" | tail -1
