#!/usr/bin/env bash
# ============================================================================
# run.sh
# Staircase encoder unit test in Verilator
# ============================================================================

set -euo pipefail

build=${1:?usage: run.sh BUILD_FOLDER [ENCODER_FOLDER]}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/encoder
encoder=${2:-$root/rtl/encoder}

fail() {
    echo "run.sh: FAIL: $*" >&2
    exit 1
}

# tools and sources
for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in model/fecmodel/vectors.py tests/encoder/tb_staircase_encoder.sv \
            tests/model/spec_arithmetic.py scripts/job_slots.sh; do
    [ -f "$root/$file" ] || fail "$file missing"
done
[ -f "$encoder/staircase_encoder.sv" ] || fail "$encoder/staircase_encoder.sv missing"

# The RAM port checks live inside the encoder, so a build without them proves nothing.
grep -q 'read port has two users' "$encoder/staircase_encoder.sv" \
    || fail "encoder has no RAM read port assertion"

mkdir -p "$build"
build=$(cd "$build" && pwd)

# vectors
declare -A blocks
for set in t4 t5; do
    rm -rf "$build/$set/model_vectors" "$build/$set/vectors"
    mkdir -p "$build/$set"
    PYTHONPATH=$root/model python3 -m fecmodel.vectors "$build/$set/model_vectors" --set "$set" \
        || fail "$set vector generation"
    blocks[$set]=$(python3 "$here/encoder_vectors.py" prepare "$build/$set/model_vectors" \
                   "$build/$set/vectors" --set "$set") \
        || fail "$set vector preparation"
    echo "$set vectors: ${blocks[$set]} blocks"
done

# builds without and with t = 5, the second in a job slot of its own under make
source "$root/scripts/job_slots.sh"
declare -A enable=([t4]=0 [t5]=1) builder=()
for image in t4 t5; do
    [ ${#builder[@]} -eq 0 ] || job_slot_take || true
    (
        trap job_slot_give EXIT
        verilator --binary --timing --assert -Wno-fatal -j 3 \
            --top-module tb_staircase_encoder -GENABLE_T5="${enable[$image]}" \
            -Mdir "$build/$image/obj" -o simulation \
            -I"$encoder" -y "$root/rtl/common" \
            "$here/tb_staircase_encoder.sv" "$encoder"/*.sv \
            > "$build/$image/verilator.log" 2>&1
    ) &
    builder[$image]=$!
    job_slot_token=""
done

# Both builds are waited for before failing, so that none is left running.
broken=""
for image in t4 t5; do
    if ! wait "${builder[$image]}"; then
        tail -n 30 "$build/$image/verilator.log"
        broken="$broken ENABLE_T5=${enable[$image]}"
    fi
done
[ -z "$broken" ] || fail "verilator build with$broken"

# runs
runs=0
failures=0

# The image with t = 5 also takes the t4 set, because it codes t = 2 to 4 through the g_5 engine.
for pairing in t4:t4 t5:t5 t5:t4; do
    image=${pairing%%:*}
    set=${pairing##*:}
    for run in greedy:1 stall:1 stall:2 stall:3 random:4 random:5; do
        mode=${run%%:*}
        seed=${run##*:}
        log=$build/$image/$set-$mode-$seed.log
        dump=$build/$image/$set-$mode-$seed.rows
        status=pass
        timeout 900 "$build/$image/obj/simulation" +vectors="$build/$set/vectors" \
            +blocks="${blocks[$set]}" +mode="$mode" +seed="$seed" +dump="$dump" > "$log" 2>&1 \
            || status=fail
        grep -q '^TEST PASSED' "$log" || status=fail
        grep -q "^mode $mode seed $seed t5 ${enable[$image]}:" "$log" \
            || { echo "encoder not built with ENABLE_T5 = ${enable[$image]}"; status=fail; }
        if grep -q '%Error\|%Fatal\|Assertion failed' "$log"; then
            status=fail
        fi
        if [ "$status" = pass ]; then
            python3 "$here/encoder_vectors.py" check "$build/$set/vectors" "$dump" >> "$log" 2>&1 \
                || status=fail
        fi
        grep -E '^mode |rows not codewords' "$log" || true
        if [ "$status" = fail ]; then
            grep -E 'MISMATCH|CODEWORD|ERROR|%Error|%Fatal|Assertion|not codewords' "$log" | head -n 12 || true
            failures=$((failures + 1))
        fi
        runs=$((runs + 1))
        echo "ENABLE_T5=${enable[$image]} $set $mode seed $seed: $status"
    done
done

[ "$failures" -eq 0 ] || fail "$failures of $runs runs failed"
echo "run.sh: PASS"
