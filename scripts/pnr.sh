#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Full-device place, route and bitstream pack
# ============================================================================
# usage: pnr.sh BUILD SEED NETLIST LPF
set -u -o pipefail
build=$1
seed=$2
netlist=$3
lpf=$4
mkdir -p "$build"
start=$(date +%s)

# place and route
export PLACEMENT_FILE="$build/placement.txt"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" --lpf "$lpf" \
    --placer static --seed "$seed" \
    --report "$build/report.json" --placed-svg "$build/placed.svg" \
    --textcfg "$build/routed.config" --sdf "$build/routed.sdf" --log "$build/nextpnr.log" \
    --pre-place syn/floorplan.py --post-route syn/dump_placement.py > /dev/null 2>&1
route_status=$?
echo "$(( $(date +%s) - start ))" > "$build/seconds"

# bitstream, with the image USERCODE checked
pack_status=1
if [ -s "$build/routed.config" ]; then
    scripts/pack_bitstream.sh "$build/routed.config" "$build/mortarboard.bit" > "$build/pack.txt" 2>&1
    pack_status=$?
fi

python3 scripts/plot_placement.py "$build/placement.txt" "$build/placement.png"
python3 scripts/pnr_report.py "$build" "$seed" "$route_status" "$pack_status"
