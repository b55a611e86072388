#!/usr/bin/env bash
# ============================================================================
# run_check.sh
# Run one check and record its outcome
# ============================================================================
# usage: run_check.sh RESULT [--timeout SECONDS] -- COMMAND...
set -u
result=$1
shift
limit=1800
if [ "${1:-}" = "--timeout" ]; then
    limit=$2
    shift 2
fi
[ "${1:-}" = "--" ] && shift
mkdir -p "$(dirname "$result")"
name=$(basename "$result")
start=$(date +%s)
echo "== $name: $*"
# Only make's jobserver is passed on, so that every compile and simulation
# of every check shares the job limit of `make -jN test`. Verilator leaves -j
# off the make that it runs when MAKEFLAGS names a jobserver. Make's other
# flags and variables (-k, BUILD=) must not reach the generated makefiles.
jobserver=$(sed -nE 's/.*(-j[0-9]+ --jobserver-auth=fifo:[^ ]+).*/\1/p' <<< "${MAKEFLAGS:-}")
unset MAKEFLAGS MFLAGS MAKELEVEL
[ -n "$jobserver" ] && export MAKEFLAGS=" $jobserver"
timeout --kill-after=30 "$limit" "$@" > "$result.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
tail -n 15 "$result.log"
if [ $status -eq 0 ]; then
    echo "pass $elapsed" > "$result.status"
    echo "== $name: pass (${elapsed} s)"
elif [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "fail $elapsed time-out after $limit s" > "$result.status"
    echo "== $name: FAIL, time-out after $limit s"
else
    echo "fail $elapsed exit $status" > "$result.status"
    echo "== $name: FAIL, exit $status (full log $result.log)"
fi
exit $status
