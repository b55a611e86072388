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

# register crossing against domain resets: the line page (150 MHz), the core
# page (90 MHz) and the client page (150 MHz, response three cycles late)
for delay in 1 3; do
    verilator --binary --timing -Wno-fatal -j 3 \
        --top-module crossing_testbench -GRESPONSE_DELAY=$delay -Mdir "$build/crossing_$delay" \
        "$source_root"/rtl/common/synchronizer.sv "$source_root"/rtl/management/register_crossing.sv \
        "$source_root"/tests/management/crossing_testbench.sv > "$build/crossing_$delay.build.log" 2>&1
done
for setting in 1:150 1:90 3:150; do
    delay=${setting%%:*}
    mhz=${setting##*:}
    log="$build/crossing_${delay}_$mhz.log"
    "$build/crossing_$delay/Vcrossing_testbench" +domain_mhz=$mhz > "$log" 2>&1 || { tail -30 "$log"; exit 1; }
    grep -E '^crossing_testbench: (domain|sweep|[0-9])' "$log"
    grep -q '^PASS crossing_testbench' "$log" || { grep FAIL "$log" | head -20; exit 1; }
done
# lock supervisor on the oscillator clock
object="$build/lock_supervisor"
verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 3 \
    --top-module lock_supervisor_testbench -Mdir "$object" \
    "$source_root"/rtl/common/*.sv "$source_root"/rtl/top/lock_supervisor.sv \
    "$source_root"/tests/management/lock_supervisor_testbench.sv > "$object.build.log" 2>&1
"$object/Vlock_supervisor_testbench" > "$object.log" 2>&1 || { tail -30 "$object.log"; exit 1; }
grep -E 'passed|apart|before the core|short losses|^PASS' "$object.log"
