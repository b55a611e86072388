#!/usr/bin/env bash
# ============================================================================
# pack_bitstream.sh
# Bitstream pack with the image USERCODE
# ============================================================================
# usage: pack_bitstream.sh ROUTED_CONFIG BITSTREAM
set -u -o pipefail
config=$1
bitstream=$2
here=$(cd "$(dirname "$0")" && pwd)

version=$(python3 "$here/image_version.py") || { echo "pack: no image VERSION"; exit 1; }

# ecppack takes the USERCODE as a decimal number
ecppack --compress --usercode "$((version))" "$config" "$bitstream" || { echo "pack: ecppack failed"; exit 1; }
python3 "$here/check_usercode.py" "$bitstream" "$version"
