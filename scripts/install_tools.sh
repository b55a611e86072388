#!/usr/bin/env bash
# ============================================================================
# install_tools.sh
# Tools and packages for CI and release runs
# ============================================================================
# usage: install_tools.sh [release]
set -u
export DEBIAN_FRONTEND=noninteractive

# Python packages
if ! python3 -c "import numpy, pytest" 2>/dev/null; then
    python3 -m pip install --quiet numpy pytest || exit 1
fi

# Murphi model checker, release runs only
if [ "${1:-}" = release ] && ! command -v rumur >/dev/null; then
    apt-get install -y -qq rumur > /dev/null || exit 1
fi

# tools that come with the machine
tools="yosys yosys-abc sby nextpnr-ecp5 ecppack ecpunpack verilator iverilog git"
[ "${1:-}" = release ] && tools="$tools rumur verilator_coverage gcc"
for tool in $tools; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
