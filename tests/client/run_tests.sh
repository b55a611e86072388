#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Build and run the client side unit tests
# ============================================================================
# usage: tests/client/run_tests.sh BUILD
set -u
build=${1:?build folder}
mkdir -p "$build"
cd "$(dirname "$0")/../.."

verilate() {
    local top=$1
    shift
    verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Irtl/common \
        --top-module "$top" -Mdir "$build/$top" -o simulation "$@" > "$build/$top.build.log" 2>&1 \
        || { echo "build failed: $top (see $build/$top.build.log)"; exit 1; }
}

verilate lane_channel_tb rtl/common/*.sv rtl/client/client_lane_receiver.sv rtl/client/client_channel.sv \
    tests/client/count_event_monitor.sv tests/client/lane_channel_tb.sv
verilate ingress_channel_tb rtl/common/*.sv rtl/ingress/ingress_channel.sv tests/client/ingress_channel_tb.sv
verilate clock_monitor_tb rtl/common/synchronizer.sv rtl/ingress/client_clock_monitor.sv \
    tests/client/client_reset_generator.sv tests/client/clock_monitor_tb.sv
verilate_width() {
    local width=$1 gap=$2
    verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -GWIDTH="$width" \
        -GGAP_EVERY="$gap" --top-module prbs_checker_tb -Mdir "$build/prbs_checker_$width" -o simulation \
        rtl/prbs/prbs_checker.sv tests/client/prbs_checker_tb.sv > "$build/prbs_checker_$width.build.log" 2>&1 \
        || { echo "build failed: prbs_checker_tb WIDTH $width (see $build/prbs_checker_$width.build.log)"; exit 1; }
}

verilate_width 4 0
verilate_width 16 8
verilate client_test_registers_tb rtl/prbs/client_test_registers.sv tests/client/client_test_registers_tb.sv
verilate client_link_tb rtl/common/*.sv rtl/client/*.sv rtl/ingress/*.sv rtl/prbs/*.sv tests/client/client_reset_generator.sv \
    tests/client/count_event_monitor.sv tests/client/client_link_tb.sv

failures=0
run() {
    local name=$1
    shift
    if timeout 120 "$@" > "$build/$name.log" 2>&1 && grep -q '^PASS' "$build/$name.log"; then
        echo "pass  $name"
    else
        echo "FAIL  $name (see $build/$name.log)"
        failures=$((failures + 1))
    fi
}

for scenario in cells sequence damage no_idle stale loss saturated; do
    run "lane_$scenario" "$build/lane_channel_tb/simulation" "+scenario=$scenario"
done
run lane_late_training "$build/lane_channel_tb/simulation" +scenario=cells +late=3000
for scenario in steady flush core_reset gap_restart; do
    run "ingress_$scenario" "$build/ingress_channel_tb/simulation" "+scenario=$scenario"
done
for t in 2 3 4 5; do
    run "ingress_flushes_t$t" "$build/ingress_channel_tb/simulation" +scenario=flushes "+t=$t"
done
run clock_monitor "$build/clock_monitor_tb/simulation"
run prbs_checker_4 "$build/prbs_checker_4/simulation"
run prbs_checker_16 "$build/prbs_checker_16/simulation"
run client_test_registers "$build/client_test_registers_tb/simulation"
for scenario in traffic clock_stop control_reset lanes_lost clock_gap core_reset lane_test lane_test_reset payload \
    lane_loss overflow; do
    run "link_$scenario" "$build/client_link_tb/simulation" "+scenario=$scenario"
done
# a later stop, where the client reset alone flushes channel 0
run link_lanes_lost_reset "$build/client_link_tb/simulation" +scenario=lanes_lost +stop_word=4 +reset_decides
# lane 0 of channel 3 with its zero words nine lane words later
run link_lane_loss_late "$build/client_link_tb/simulation" +scenario=lane_loss +lost_lane=12 +zero_word=9
# the channel at t = 2, whose FIFO drains fastest
run link_overflow_t2 "$build/client_link_tb/simulation" +scenario=overflow +overflow_channel=0
# overflow count written to 0xFE, then three overflows, the last two at the top value
run link_overflow_saturated "$build/client_link_tb/simulation" +scenario=overflow +saturate +overflows=3

echo "client tests: $failures failed"
[ "$failures" -eq 0 ]
