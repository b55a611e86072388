#!/usr/bin/env bash
# ============================================================================
# cdc.sh
# Elaborate the device and check every clock crossing
# ============================================================================
# usage: cdc.sh BUILD TOP CELLS FILE...
set -eu -o pipefail
build=$1
top=$2
cells=$3
shift 3
mkdir -p "$build"

yosys -q -p "read_slang -v $cells $* -I rtl/encoder --top $top -D SYNTHESIS; hierarchy -top $top; proc; memory_collect; opt_clean; write_json $build/elaborated.json"
python3 scripts/cdc_check.py netlist "$build/elaborated.json" --output "$build" \
    --domains client_word,core,line_word,management,oscillator --document doc/clocking.rst
