# ============================================================================
# synth.tcl
# Whole-design synthesis for the LFE5U-85F
# ============================================================================
yosys -import

set build $::env(SYNTH_BUILD)
set top   $::env(SYNTH_TOP)
set cells $::env(SYNTH_CELLS)
set files $::env(SYNTH_FILES)

# read
read_slang -v $cells {*}$files -I rtl/encoder --top $top -D SYNTHESIS

# map
synth_ecp5 -nowidelut -top $top -json $build/$top.json

# report
tee -o $build/utilization.txt stat

# the client test registers' reset copies are still five flops
select -assert-count 5 c:client.test_registers.reset_* t:TRELLIS_FF %i
