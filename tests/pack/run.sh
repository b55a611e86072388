#!/usr/bin/env bash
# ============================================================================
# run.sh
# Bitstream pack tests
# ============================================================================
# usage: run.sh [BUILD_FOLDER]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" && python3 -m pytest -q -p no:cacheprovider tests/pack
