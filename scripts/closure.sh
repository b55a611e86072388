#!/usr/bin/env bash
# ============================================================================
# closure.sh
# Seeds 4 to 9 of the release and variant netlists
# ============================================================================
# usage: closure.sh BUILD RELEASE_NETLIST VARIANT_NETLIST CROSSINGS
set -u -o pipefail
build=$1
release=$2
variant=$3
crossings=$4
seeds="4 5 6 7 8 9"
mkdir -p "$build"

# one nextpnr per seed and netlist, side by side
for kind in release variant; do
    netlist=$release
    [ "$kind" = variant ] && netlist=$variant
    mkdir -p "$build/$kind"
    for seed in $seeds; do
        run=$build/$kind/seed$seed
        (
            scripts/pnr.sh "$run" "$seed" "$netlist" constraints/mortarboard.lpf > "$run.out" 2>&1
            python3 scripts/cdc_check.py routed "$run/nextpnr.log" --crossings "$crossings" \
                --sdf "$run/routed.sdf" > "$run/crossing.txt" 2>&1
            echo "crossing rc $?" >> "$run/crossing.txt"
            python3 scripts/hold_check.py "$run/routed.sdf" --report "$run/hold.json" > "$run/hold.txt" 2>&1
            echo "hold rc $?" >> "$run/hold.txt"
        ) &
    done
done
wait

sha1sum "$release" "$variant" > "$build/netlists.txt"
python3 scripts/closure_report.py "$build" $seeds | tee "$build/report.txt"
