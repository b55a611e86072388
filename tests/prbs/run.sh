#!/bin/sh
# ============================================================================
# run.sh
# Build and run the test pattern unit testbench
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tests/prbs}
source_root=${2:-$root}
mkdir -p "$build"

command -v verilator > /dev/null || { echo "FAIL prbs: verilator not found"; exit 1; }
for file in prbs_generator prbs_checker payload_checker client_test_registers core_test_registers line_test_registers; do
    [ -f "$source_root/rtl/prbs/$file.sv" ] || { echo "FAIL prbs: rtl/prbs/$file.sv missing"; exit 1; }
done

object="$build/prbs"
rm -rf "$object"
verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 3 \
    --top-module prbs_testbench -Mdir "$object" \
    "$source_root"/rtl/prbs/*.sv "$source_root"/tests/prbs/*.sv > "$object.build.log" 2>&1 \
    || { tail -20 "$object.build.log"; echo "FAIL prbs: build (full log $object.build.log)"; exit 1; }

status=0
timeout 120 "$object/Vprbs_testbench" > "$object.log" 2>&1 || status=$?
grep -E '^FAIL|passed|^PASS|^payload  [0-9e]|%Error' "$object.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS prbs_testbench' "$object.log"; then
    echo "FAIL prbs: exit $status (full log $object.log)"
    exit 1
fi

# Payload writes that break rule 2 must stop the run at the payload checker's
# assertion, on the write that the bench's queue model names.
log="$object.rule_break.log"
status=0
timeout 60 "$object/Vprbs_testbench" +payload_rule_break > "$log" 2>&1 || status=$?
fired=$(grep -B1 'Assertion failed in prbs_testbench.cell_bench.checker_unit' "$log" | head -1)
grep -E '^payload rule-break|^FAIL|%Error' "$log" || true
if [ "$status" -eq 0 ] || ! echo "$fired" | grep -q 'assertion expected$'; then
    echo "FAIL prbs: payload checker assertion not raised at the expected write on rule 2 break (full log $log)"
    exit 1
fi
echo "PASS prbs rule-break run stopped by the payload checker assertion, as expected"

# Sequence checker equal to its release 2.5 reference at both widths
sh "$source_root/tests/prbs/proof/prove.sh" "$build/proof" "$source_root/rtl/prbs/prbs_checker.sv"
