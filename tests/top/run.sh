#!/usr/bin/env bash
# ============================================================================
# run.sh
# Device testbench runs and the line check against the model
# ============================================================================

set -u

build=${1:?usage: run.sh BUILD_FOLDER [ci|release|restart|cutoff|prbs|rate5|resets|gaps|lanes|overflows|latency|operation|operation-short-wait|light]}
scenario=${2:-ci}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/top

passed=0
failed=0

result() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "top: $1: $2${3:+ ($3)}"
}

finish() {
    echo "top: $passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit $?
}

# The restart, header cut-off, test pattern, t = 5, domain reset, clock gap,
# all-lanes loss, write latency and operating manual scenarios run beside the
# main one. The repeated overflow scenario makes 260 overflows of one channel
# in 12 ms of device time, about 10 minutes of simulation, so it runs in the
# release list only.
case $scenario in
    ci)                                                                             runs=(ci restart cutoff prbs rate5 resets gaps lanes latency operation) ;;
    release)                                                                        runs=(release restart cutoff prbs rate5 resets gaps lanes overflows latency operation) ;;
    restart|cutoff|prbs|rate5|resets|gaps|lanes|overflows|latency|operation|light)  runs=("$scenario") ;;
    operation-short-wait)                                                           runs=() ;;
    *)                                                                              result arguments fail "scenario $scenario is not ci, release, restart, cutoff, prbs, rate5, resets, gaps, lanes, overflows, latency, operation, operation-short-wait or light"; finish ;;
esac

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || { result tools fail "$tool not found"; finish; }
done
for file in rtl/top/mortarboard_top.sv model/fecmodel/compare.py tests/top/tb_top.sv \
            tests/top/restart_steps.svh tests/top/prbs_steps.svh tests/top/rate5_steps.svh \
            tests/top/resets_steps.svh tests/top/gaps_steps.svh tests/top/lanes_steps.svh tests/top/overflows_steps.svh \
            tests/top/latency_steps.svh \
            tests/top/operation_steps.svh tests/top/light_steps.svh tests/top/cutoff_steps.svh scripts/operation_steps.py scripts/job_slots.sh \
            tests/top/client_mapper.sv tests/top/line_receiver.sv tests/top/spi_host.sv \
            tests/top/components_tb.sv tests/cases/model_compare_line.txt tests/cases/model_compare_cells.txt; do
    [ -f "$root/$file" ] || { result sources fail "$file missing"; finish; }
done
ls "$root"/sim/ecp5/*.sv > /dev/null 2>&1 || { result sources fail "sim/ecp5 models missing"; finish; }
source "$root/scripts/job_slots.sh"

mkdir -p "$build"
build=$(cd "$build" && pwd)

# Line coverage is opt-in (TOP_COVERAGE=1). Every simulation then writes its
# own data file under BUILD/coverage, because a shared file is overwritten.
coverage_flags=()
coverage_file() { :; }
if [ "${TOP_COVERAGE:-0}" = 1 ]; then
    coverage_flags=(--coverage-line)
    mkdir -p "$build/coverage"
    coverage_file() { echo "+verilator+coverage+file+$build/coverage/$1.dat"; }
fi

# ----------------------------------------------------------------------------
# Testbench models against each other
# ----------------------------------------------------------------------------

# mapper against a plain far end, line receiver against a model capture, host
# against the management block
timeout 300 verilator --binary --timing -Wno-fatal -j 3 --timescale 1ns/1ps "${coverage_flags[@]}" \
    --top-module components_tb -Mdir "$build/components" -o components \
    "$here/components_tb.sv" "$here/client_mapper.sv" "$here/line_receiver.sv" "$here/spi_host.sv" \
    "$root"/sim/ecp5/*.sv "$root"/rtl/common/*.sv "$root"/rtl/management/*.sv \
    "$root/rtl/client/credit_lane_transmitter.sv" > "$build/components.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E '%Error' "$build/components.log" | head -n 10
    result models-build fail "verilator exit $status"
else
    replay=$root/tests/cases/model_compare_line.txt
    for part in mapper line spi; do
        (cd "$build" && timeout 120 ./components/components +part=$part +replay="$replay" $(coverage_file components-$part) \
            +linefile="$build/replay-$part.line" +cellfile="$build/mapper-$part.cells" \
            +farcells="$build/far-$part.cells") \
            > "$build/components-$part.log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -q "components_tb: $part PASS" "$build/components-$part.log"; then
            result "model-$part" pass
        else
            grep -E 'ERROR|Error' "$build/components-$part.log" | head -n 5
            result "model-$part" fail "exit $status"
        fi
    done
    # lane 5 made 1.8 ns late must trip the skew check
    (cd "$build" && timeout 120 ./components/components +part=line +replay="$replay" +lane_late $(coverage_file components-late) \
        +linefile="$build/replay-late.line" +cellfile="$build/mapper-late.cells") \
        > "$build/components-late.log" 2>&1
    if grep -q 'lane markers arrive 1800 ps apart' "$build/components-late.log" \
        && grep -q 'components_tb: line FAIL' "$build/components-late.log"; then
        result model-line-skew-caught pass
    else
        result model-line-skew-caught fail "a 1.8 ns late lane was not reported"
    fi

    PYTHONPATH=$root/model timeout 300 python3 -m fecmodel.compare --line "$build/replay-line.line" \
        --cells "$root/tests/cases/model_compare_cells.txt" > "$build/replay.compare" 2>&1
    status=$?
    result model-line-replay-compare "$([ $status -eq 0 ] && echo pass || echo fail)" "exit $status"
fi

# ----------------------------------------------------------------------------
# Operating manual step lists
# ----------------------------------------------------------------------------

# The operation scenario runs the step tables of the operating manual as a
# host would. Every procedure takes about 6 ms of device time and took
# 10 min 23 s on a loaded machine, so the ci list runs the start-up, the
# first rate change and the cell error alarm (sections 2.1 to 2.4, 3.1 and
# 4.2), and the release list and the operation scenario alone run them all.
# OPERATION_DOC names another copy of the document.
operation_doc=${OPERATION_DOC:-$root/doc/operation.rst}
short_sections=(2.1 2.2 2.3 2.4 3.1 4.2)

if [[ " ${runs[*]} " == *" operation "* ]]; then
    sections=()
    [ "$scenario" = ci ] && sections=(--sections "${short_sections[@]}")
    if python3 "$root/scripts/operation_steps.py" "$operation_doc" "$build/operation.steps" "${sections[@]}" \
        > "$build/operation_steps.log" 2>&1; then
        result operation-steps pass "$(tail -n 1 "$build/operation_steps.log")"
    else
        result operation-steps fail "$(tail -n 1 "$build/operation_steps.log")"
        mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -vx operation)
    fi
fi

# A copy of the document with the wait of the poll for t = 4 in section 3.2
# cut from 174 us to 100 us must fail at exactly that step, because the
# countdown takes about 115 us there. It runs only the start-up before it.
short_wait_title="3.2 Other rates and return"
short_wait_step=3
short_wait="100 us"
short_wait_ready=0
if [ "$scenario" = ci ] || [ "$scenario" = operation-short-wait ]; then
    awk -v title="$short_wait_title" -v step="$short_wait_step" -v wait="$short_wait" '
        $0 == title { inside = 1 }
        inside && !row && $0 == "   * - " step { row = NR }
        row && NR == row + 3 && !done {
            if ($0 !~ /^     - [0-9.]+ (ns|us|ms|s)$/) exit 2
            sub(/- .*/, "- " wait)
            done = 1
        }
        { print }
        END { if (!done) exit 1 }' "$operation_doc" > "$build/short_wait.rst" \
    && python3 "$root/scripts/operation_steps.py" "$build/short_wait.rst" "$build/short_wait.steps" \
        --sections 2.1 2.2 2.3 2.4 3.2 > "$build/short_wait_steps.log" 2>&1 \
    && short_wait_ready=1
    [ $short_wait_ready = 1 ] \
        || result operation-short-wait-steps fail "no poll wait to cut at step $short_wait_step of $short_wait_title"
fi
[ ${#runs[@]} -eq 0 ] && [ $short_wait_ready = 0 ] && finish

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Each scenario is one large C++ function. Without output groups every file
# compiles on its own, so the jobs share them evenly. The C++ compile is about
# 850 CPU seconds; with twelve jobs it took 114 s on an idle machine. TOP_JOBS
# overrides the count; the time-out only guards against a hang. Under make's
# jobserver Verilator ignores the count and takes whatever slots are free.
mapfile -t rtl < <(find "$root/rtl" -name '*.sv' | sort)
jobs=${TOP_JOBS:-12}
began=$(date +%s)
timeout 1500 verilator --binary --timing --assert -Wno-fatal -j "$jobs" --output-groups 0 "${coverage_flags[@]}" \
    --timescale 1ns/1ps --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O2" \
    --top-module tb_top -Mdir "$build/obj" -o simulation ${TOP_DEFINES:-} \
    -I"$root/rtl/encoder" -I"$here" \
    "$here/tb_top.sv" "$here/client_mapper.sv" "$here/line_receiver.sv" "$here/spi_host.sv" \
    "${rtl[@]}" "$root"/sim/ecp5/*.sv \
    > "$build/verilator.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E '%Error' "$build/verilator.log" | head -n 20
    result build fail "verilator exit $status, log $build/verilator.log"
    finish
fi
result build pass "$(( $(date +%s) - began )) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Flops and RAMs start at zero in the CI runs, as after configuration. The
# release run starts them from random values, so nothing leans on a power-up
# zero. A reset synchronizer whose input is already asserted at time zero
# only sets on its first clock edge in simulation, so a random start can
# show one cycle of unreset logic there.
if [ "$scenario" = release ]; then
    initial_state="+verilator+rand+reset+2 +verilator+seed+11"
else
    initial_state="+verilator+rand+reset+0"
fi

# one simulation: NAME, time limit, then plusargs; the log is NAME.log
simulate() {
    local name=$1
    local limit=$2
    shift 2
    local began
    began=$(date +%s)
    (cd "$build" && timeout "$limit" ./obj/simulation $initial_state \
        +verilator+error+limit+20 +linefile="$build/$name.line" +cellfile="$build/$name.cells" \
        $(coverage_file "$name") "$@") \
        > "$build/$name.log" 2>&1
    local status=$?
    echo "top: $name simulation exit $status after $(( $(date +%s) - began )) s"
    return $status
}

# compare: NAME then compare options; exit status of the model check
compare() {
    local name=$1
    shift
    local began
    began=$(date +%s)
    PYTHONPATH=$root/model timeout 900 python3 -m fecmodel.compare \
        --line "$build/$name.line" --cells "$build/$name.cells" --report "$build/$name.compare" "$@" \
        > /dev/null 2>&1
    local status=$?
    echo "top: $name compare exit $status after $(( $(date +%s) - began )) s"
    return $status
}

# A scenario runs in the background and writes its verdicts to NAME.results
# and its progress lines to NAME.progress.
record() {
    printf '%s %s %s\n' "$2" "$1" "${3:-}" >> "$build/$run.results"
}

# The release list runs the t = 5 scenario at full length. The limit of
# the other scenarios leaves room for the resets scenario on a machine shared
# with four place-and-route runs, where it once passed 420 s.
scenario_run() {
    local run=$1
    local limit=1200
    local length=()
    case $run in
        release|overflows) limit=3600 ;;
    esac
    if [ "$run" = rate5 ] && [ "$scenario" = release ]; then
        limit=1200
        length=(+full_length)
    fi
    if [ "$run" = operation ]; then
        [ "$scenario" = ci ] || limit=2400
        length=(+steps="$build/operation.steps")
    fi
    local log=$build/$run.log
    simulate "$run" "$limit" +scenario="$run" "${length[@]}"
    local status=$?
    grep -E '^(PHASE|CHECK)' "$log" | sed "s/^/  $run: /"
    while read -r word name verdict rest; do
        record "$run/$name" "$([ "$verdict" = PASS ] && echo pass || echo fail)"
    done < <(grep -E '^CHECK ' "$log")
    if [ $status -ne 0 ]; then
        tail -n 20 "$log"
        record "$run-simulation" fail "exit $status$([ $status -eq 124 ] && echo ', time-out')"
    elif grep -qE '%Error|%Fatal|Assertion failed' "$log"; then
        grep -E '%Error|%Fatal|Assertion failed' "$log" | head -n 10
        record "$run-assertions" fail "see $log"
    elif ! grep -q '^tb_top: [0-9]* checks passed, 0 failed' "$log"; then
        record "$run-simulation" fail "no clean end of run"
    else
        record "$run-simulation" pass
    fi

    # injected errors and lane test windows that the scenario reports, and
    # the rate requests that the testbench lists in the line file
    local options=(--requests-listed)
    mapfile -t -O 1 options < <(sed -n 's/^COMPARE //p' "$log" | tr ' ' '\n' | grep -v '^$')
    if [ -s "$build/$run.line" ] && [ -s "$build/$run.cells" ]; then
        echo "  compare options ${options[*]}"
        compare "$run" "${options[@]}"
        status=$?
        sed 's/^/  /' "$build/$run.compare" | head -n 40
        record "$run-line-compare" "$([ $status -eq 0 ] && echo pass || echo fail)" "exit $status"
    else
        record "$run-line-compare" fail "no line or cell file"
    fi
}

# Planted fault: one line bit flipped in the capture (segment 0, row 424 is
# slot 100 on lane 0) must make the model check fail.
planted_run() {
    local run=planted
    simulate planted 420 +scenario=planted +flip_line=0,424,0 +stop_rows=9000
    local status=$?
    if [ $status -ne 0 ] || ! grep -q 'planted fault' "$build/planted.log"; then
        tail -n 10 "$build/planted.log"
        record planted-fault-caught fail "planted run did not complete, exit $status"
        return
    fi
    compare planted --requests-listed
    status=$?
    grep -E 'mismatched|^result' "$build/planted.compare" | sed 's/^/  /' | tail -n 3
    # the fault must show where it was put, lane 0 at cycle 424
    if [ $status -eq 1 ] && grep -qE '^ +0 +0 +424 ' "$build/planted.compare"; then
        record planted-fault-caught pass
    else
        record planted-fault-caught fail "compare exit $status on a flipped bit"
    fi
}

# The cut wait must fail its own step and no step before it.
short_wait_run() {
    local run=short_wait
    simulate short_wait 1200 +scenario=operation +steps="$build/short_wait.steps" +operation_stop
    local status=$?
    local failing
    failing=$(grep -E '^CHECK op_[^ ]+ +FAIL' "$build/short_wait.log" | awk '{print $2}' | tr '\n' ' ')
    grep -E "^CHECK op_3.2_step_$short_wait_step " "$build/short_wait.log" | sed 's/^/  short_wait: /'
    if [ $status -eq 0 ] && [ "$failing" = "op_3.2_step_$short_wait_step " ] \
        && grep -q "^operation: stopped after op_3.2_step_$short_wait_step failed" "$build/short_wait.log"; then
        record operation-short-wait-caught pass
    else
        record operation-short-wait-caught fail "failing steps: ${failing:-none}, exit $status"
    fi
}

# Every scenario runs at once, or under make as job slots come free, so the
# longest start first. The planted run follows the restart one, and the cut
# wait the operation one, which end well before the main one. The first
# scenario runs in the slot that make gave this script.
longest_first=(overflows release resets rate5 lanes ci prbs operation restart cutoff gaps latency)
launch_order=()
for run in "${longest_first[@]}" "${runs[@]}"; do
    [[ " ${runs[*]} " == *" $run "* && " ${launch_order[*]} " != *" $run "* ]] && launch_order+=("$run")
done

began=$(date +%s)
jobs_started=()
for run in "${launch_order[@]}"; do
    rm -f "$build/$run.results" "$build/$run.progress"
    [ ${#jobs_started[@]} -eq 0 ] || job_slot_take
    if [ "$run" = restart ] && [ ${#runs[@]} -gt 1 ]; then
        rm -f "$build/planted.results"
        (trap job_slot_give EXIT; scenario_run "$run"; run=planted; planted_run) > "$build/$run.progress" 2>&1 &
    elif [ "$run" = operation ] && [ $short_wait_ready = 1 ]; then
        rm -f "$build/short_wait.results"
        (trap job_slot_give EXIT; scenario_run "$run"; run=short_wait; short_wait_run) > "$build/$run.progress" 2>&1 &
    else
        (trap job_slot_give EXIT; scenario_run "$run") > "$build/$run.progress" 2>&1 &
    fi
    jobs_started+=($!)
    job_slot_token=""
done
if [ "$scenario" = operation-short-wait ] && [ $short_wait_ready = 1 ]; then
    rm -f "$build/short_wait.results"
    (run=short_wait; short_wait_run) > "$build/short_wait.progress" 2>&1 &
    jobs_started+=($!)
    runs=(short_wait)
fi
wait "${jobs_started[@]}"
echo "top: scenarios done after $(( $(date +%s) - began )) s"

reported=("${runs[@]}")
[ ${#runs[@]} -gt 1 ] && reported+=(planted)
[ "$scenario" = ci ] && [ $short_wait_ready = 1 ] && [[ " ${runs[*]} " == *" operation "* ]] && reported+=(short_wait)
for run in "${runs[@]}"; do
    cat "$build/$run.progress"
done
for run in "${reported[@]}"; do
    if [ ! -s "$build/$run.results" ]; then
        result "$run" fail "no verdicts recorded"
        continue
    fi
    while read -r verdict name detail; do
        result "$name" "$verdict" "$detail"
    done < "$build/$run.results"
done

finish
