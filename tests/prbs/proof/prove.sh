#!/bin/sh
# ============================================================================
# prove.sh
# Sequence checker equivalence proof and its planted faults
# ============================================================================
# usage: prove.sh BUILD [CHECKER | planted]
root=$(cd "$(dirname "$0")/../../.." && pwd)
proof=$root/tests/prbs/proof
build=${1:?usage: prove.sh BUILD [CHECKER | planted]}
checker=${2:-$root/rtl/prbs/prbs_checker.sv}
case $checker in
    /*|planted) ;;
    *) checker=$PWD/$checker ;;
esac
limit=${PROOF_TIMEOUT:-900}
export TMPDIR=/tmp

for tool in sby yosys yosys-abc; do
    command -v "$tool" > /dev/null || { echo "FAIL prbs proof: $tool not found"; exit 1; }
done
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Run one task on one checker and print its outcome, PASS, FAIL or another.
prove() {
    design=$1
    task=$2
    folder=$3
    log=$folder.log
    start=$(date +%s)
    (cd "$proof" && PRBS_CHECKER=$design timeout --kill-after=30 "$limit" \
        sby -f -d "$folder" prbs_checker.sby "$task") > "$log" 2>&1
    code=$?
    elapsed=$(( $(date +%s) - start ))
    if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
        outcome="TIMEOUT after $limit s"
    else
        outcome=$(sed -nE 's/.*DONE \(([A-Z]+), rc=([0-9]+)\).*/\1 rc \2/p' "$log" | tail -1)
        [ -n "$outcome" ] || outcome="no result, exit $code"
        [ "$outcome" = "PASS rc 0" ] && [ "$code" -ne 0 ] && outcome="PASS with exit $code"
    fi
    echo "$outcome" > "$folder.outcome"
    echo "prbs proof $task on $(basename "$design"): $outcome, $elapsed s (log $log)"
    grep -E 'failed assertion|summary: engine_0' "$log" | sed 's/^.*summary: /    /'
}

# Equivalence of the checker with the release 2.5 reference
if [ "$checker" != planted ]; then
    [ -f "$checker" ] || { echo "FAIL prbs proof: $checker missing"; exit 1; }
    # A checker that differs may give no counterexample at WIDTH 16
    # within the time-out, so the proof stops at the first task not proved.
    for task in lane payload; do
        prove "$checker" "$task" "$build/$task"
        if [ "$(cat "$build/$task.outcome")" != "PASS rc 0" ]; then
            echo "FAIL prbs proof: the checker differs from the release 2.5 reference or was not proved"
            exit 1
        fi
    done
    echo "PASS prbs proof: locked, lock_lost and error_count equal to the release 2.5 reference at WIDTH 4 and 16"
    exit 0
fi

# Planted faults, each of which must give a counterexample at both widths:
# loss_early loses a window with 15 errors, window_short ends the window a
# word early.
mkdir -p "$build/planted"
status=0
for fault in loss_early window_short; do
    copy=$build/planted/$fault.sv
    case $fault in
        loss_early)   edit='s/(window_full \|\| window_sum\[4\])\);/\1 || \&window_sum[3:0]);/' ;;
        window_short) edit='s/(window_last +<= .*) == WINDOW_WORDS - 1;/\1 == WINDOW_WORDS - 2;/' ;;
    esac
    sed -E "$edit" "$root/rtl/prbs/prbs_checker.sv" > "$copy"
    if cmp -s "$copy" "$root/rtl/prbs/prbs_checker.sv"; then
        echo "FAIL prbs proof: fault $fault no longer applies to rtl/prbs/prbs_checker.sv"
        status=1
        continue
    fi
    for task in lane payload_search; do
        prove "$copy" "$task" "$build/planted/${fault}_$task"
        [ "$(cat "$build/planted/${fault}_$task.outcome")" = "FAIL rc 2" ] || status=1
    done
done
if [ "$status" -ne 0 ]; then
    echo "FAIL prbs proof: a planted fault gave no counterexample"
    exit 1
fi
echo "PASS prbs proof: every planted fault gives a counterexample"
