#!/usr/bin/env bash
# ============================================================================
# variant_synth.sh
# Synthesis of the tree with one more management term
# ============================================================================
# usage: variant_synth.sh BUILD CELLS FILE...
set -eu -o pipefail
build=$1
cells=$2
shift 2
mkdir -p "$build"
build=$(cd "$build" && pwd)

# copy of the sources with syn/variant.patch applied
rm -rf "$build/tree"
mkdir -p "$build/tree"
tar -cf - "$@" syn/synth.tcl syn/variant.patch rtl/encoder/parity_tables.svh | tar -xf - -C "$build/tree"
cd "$build/tree"
patch --quiet --forward -p1 < syn/variant.patch

SYNTH_BUILD=$build SYNTH_TOP=mortarboard_top SYNTH_CELLS=$cells SYNTH_FILES="$*" \
    yosys -q -l "$build/yosys.log" -c syn/synth.tcl
