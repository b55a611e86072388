#!/bin/sh
# ============================================================================
# client_ooc.sh
# Out-of-context synthesis and place and route of the client link
# ============================================================================
# usage: syn/client_ooc.sh [build folder] [seed]

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/client_ooc}
seed=${2:-1}
mkdir -p "$build"
cd "$root"

# Synthesis
sources="rtl/common/synchronizer.sv rtl/common/gray_pointer_sync.sv rtl/common/handshake_sync.sv
         rtl/client/client_lane_receiver.sv rtl/client/client_channel.sv
         rtl/client/credit_lane_transmitter.sv rtl/ingress/client_clock_monitor.sv
         rtl/ingress/ingress_channel.sv rtl/prbs/prbs_checker.sv rtl/prbs/payload_checker.sv
         rtl/prbs/client_test_registers.sv rtl/client/client_link.sv"
yosys -q -l "$build/yosys.log" -p "$(echo read_slang $sources --top client_link -D SYNTHESIS);
    synth_ecp5 -nowidelut -top client_link -json $build/client_link.json;
    tee -q -o $build/utilisation.txt stat"

# Every channel FIFO must be four block RAMs
rams=$(awk '$2 ~ /^(DP16KD|PDPW16KD)$/ { n += $1 } END { print n + 0 }' "$build/utilisation.txt")
if [ "$rams" -ne 16 ]; then
    echo "client_ooc: $rams block RAMs, expected 16" >&2
    exit 1
fi

# Place and route
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --placer static --seed "$seed" \
    --json "$build/client_link.json" \
    --pre-pack syn/client_ooc.py \
    --report "$build/report.json" --sdf "$build/routed.sdf" \
    --log "$build/nextpnr.log" --quiet

grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$build/nextpnr.log"
grep "Max frequency" "$build/nextpnr.log" | tail -2
