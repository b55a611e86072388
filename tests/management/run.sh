#!/bin/sh
# ============================================================================
# run.sh
# Build and run the management testbenches
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tests/management}
source_root=${2:-$root}
mkdir -p "$build"

# both builds, since VERSION follows the t = 5 setting
for enable in 1 0; do
    object="$build/management_t5_$enable"
    verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 3 \
        --top-module management_testbench -GENABLE_T5=$enable -Mdir "$object" \
        "$source_root"/rtl/common/*.sv "$source_root"/rtl/management/*.sv "$source_root"/rtl/top/lock_supervisor.sv \
        "$source_root"/tests/management/management_testbench.sv > "$object.build.log" 2>&1
    "$object/Vmanagement_testbench" > "$object.log" 2>&1 || { tail -30 "$object.log"; exit 1; }
    grep -E 'passed|trials|frames|gaps|losses|an access|^PASS' "$object.log"
done

# lock supervisor on the oscillator clock
object="$build/lock_supervisor"
verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 3 \
    --top-module lock_supervisor_testbench -Mdir "$object" \
    "$source_root"/rtl/common/*.sv "$source_root"/rtl/top/lock_supervisor.sv \
    "$source_root"/tests/management/lock_supervisor_testbench.sv > "$object.build.log" 2>&1
"$object/Vlock_supervisor_testbench" > "$object.log" 2>&1 || { tail -30 "$object.log"; exit 1; }
grep -E 'passed|apart|before the core|short losses|^PASS' "$object.log"
