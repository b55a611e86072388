#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Check the Murphi models and their planted faults
# ==============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/murphi}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
limit=300
failed=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 1
  fi
done
echo "$(rumur --version), checks in $build"

# ---- one checker run ---------------------------------------------------------
# check NAME SOURCE THREADS EXPECTED
# EXPECTED empty: the run must end with "No error found".
# Otherwise the run must stop with an error whose report holds EXPECTED.
check() {
  local name=$1 source=$2 threads=$3 expected=$4
  local log=$build/$name.log
  local start status verdict

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
       --output "$build/$name.c" "$source"; then
    echo "FAIL  $name: rumur could not generate the checker"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -std=c11 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL  $name: the checker did not compile"
    failed=1
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    verdict="FAIL  $name: no result within $limit s"
    failed=1
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      verdict="pass  $name: no error, $states, $seconds s"
    else
      verdict="FAIL  $name: $(grep -m 1 -E 'failed|violated|deadlock' "$log")"
      failed=1
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expected" "$log"; then
      verdict="pass  $name: caught ($expected), $states, $seconds s"
    else
      verdict="FAIL  $name: \"$expected\" not reported (exit $status)"
      failed=1
    fi
  fi
  echo "$verdict"
}

# ---- planted fault: one design switch cleared ----------------------------------
plant() {
  local model=$1 switch=$2 threads=$3 expected=$4
  local source=$build/$model-$switch.m

  sed "s/^\(  $switch *: \)true;/\1false;/" "$here/$model.m" > "$source"
  if ! grep -q "^  $switch *: false;" "$source"; then
    echo "FAIL  $model-$switch: switch not found"
    failed=1
    return
  fi
  check "$model-$switch" "$source" "$threads" "$expected"
}

# ---- models --------------------------------------------------------------------
check credit_flush "$here/credit_flush.m" 3 ""
check rate_change  "$here/rate_change.m"  3 ""

# ---- planted faults --------------------------------------------------------------
plant credit_flush TRAINING_DISCARDS_CREDIT 1 \
  "credit count of the mapper's epoch went backward"
plant credit_flush SLIP_KEEPS_CREDIT 3 \
  'liveness property "a cell can always be read again once faults stop" violated'
plant credit_flush ACK_AFTER_POINTER 1 "cell read twice or never written"
plant credit_flush CORE_RESETS_CLIENT 1 "acknowledgement while not waiting"
plant credit_flush CLIENT_RESET_NEW_EPOCH 1 "deadlock"

plant rate_change ENCODER_TAKES_DESCRIPTOR 1 \
  "row coded with another t than its header shows"
plant rate_change REQUEST_CAPTURES_T_NEXT 1 "accepted t is not the requested t"
plant rate_change RESTART_KEEPS_RATE 1 \
  "change in progress not announced again after a restart"
plant rate_change RESTART_ANNOUNCES_AGAIN 1 \
  "change in progress not announced again after a restart"
plant rate_change RESTART_UNDOES_CHANGE 1 "restart changes t unannounced"

exit "$failed"
