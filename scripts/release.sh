#!/usr/bin/env bash
# ============================================================================
# release.sh
# Every release check from a clean checkout
# ============================================================================
# usage: release.sh BUILD
set -u
mkdir -p "$1"
build=$(cd "$1" && pwd)
source_tree=$(pwd)
checkout=$build/checkout
results=$build/results
rm -rf "$checkout" "$results" "$build/ci" "$build/pnr" "$build/murphi" "$build/top_release" \
    "$build/coverage" "$build/gate" "$build/xcheck"
mkdir -p "$results"
git clone --quiet "$source_tree" "$checkout" || exit 1
cd "$checkout"
commit=$(git rev-parse HEAD)
began=$(date +%s)
echo "release checks of $commit" | tee "$results/commit"

scripts/install_tools.sh release || exit 1
export TMPDIR=/tmp

# synthesis first, so that place and route can start
seed=$(cat syn/seed)
netlist=$build/ci/synth/mortarboard_top.json
make synth BUILD="$build/ci"

# place and route on four seeds in the background
pnr_jobs=()
for offset in 0 1 2 3; do
    current=$((seed + offset))
    scripts/run_check.sh "$results/pnr_seed$current" --timeout 5400 -- \
        scripts/pnr.sh "$build/pnr/seed$current" "$current" "$netlist" constraints/mortarboard.lpf \
        > "$build/pnr_seed$current.out" 2>&1 &
    pnr_jobs+=($!)
done

# continuous-integration checks, with the installs of .ci/run, in the cores
# that the four place-and-route runs leave
slots=$(( $(nproc) - 4 ))
[ "$slots" -ge 4 ] || slots=4
make -k -j"$slots" test BUILD="$build/ci"
python3 scripts/summary.py "$build/ci/results" > "$results/ci.txt" 2>&1
echo "ci $?" >> "$results/verdicts"

# long simulations, two at a time beside place and route
scripts/run_check.sh "$results/model" -- model/murphi/run.sh "$build/murphi" &
murphi_job=$!
scripts/run_check.sh "$results/top_release" --timeout 5400 -- tests/top/run.sh "$build/top_release" release
wait "$murphi_job"
scripts/run_check.sh "$results/coverage" --timeout 5400 -- tests/coverage/run.sh "$build/coverage" release &
coverage_job=$!
scripts/run_check.sh "$results/gate" -- tests/gate/run.sh "$netlist" "$build/gate"
scripts/run_check.sh "$results/xcheck" -- tests/xcheck/run.sh "$build/xcheck"
wait "$coverage_job"

# routed crossing delays and hold on each seed
wait "${pnr_jobs[@]}"
for offset in 0 1 2 3; do
    current=$((seed + offset))
    scripts/run_check.sh "$results/crossing_seed$current" -- python3 scripts/cdc_check.py routed \
        "$build/pnr/seed$current/nextpnr.log" --crossings "$build/ci/cdc/crossings.json" \
        --sdf "$build/pnr/seed$current/routed.sdf"
    scripts/run_check.sh "$results/hold_seed$current" -- python3 scripts/hold_check.py \
        "$build/pnr/seed$current/routed.sdf" --report "$build/pnr/seed$current/hold.json"
done

# verdict: every check, the committed seed and at least one other with the 5% bar
echo "elapsed $(( $(date +%s) - began )) s" | tee -a "$results/commit"
python3 scripts/release_verdict.py "$results" "$seed" "$build/pnr" | tee "$results/verdict.txt"
exit "${PIPESTATUS[0]}"
