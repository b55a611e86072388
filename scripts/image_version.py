#!/usr/bin/env python3
# ============================================================================
# image_version.py
# VERSION value of the production image from the RTL
# ============================================================================
import pathlib
import re
import sys

SOURCE = pathlib.Path(__file__).resolve().parent.parent / "rtl/management/global_registers.sv"

# the production image is built with t = 5, the first value of the select
PATTERN = re.compile(r"localparam\s+logic\s*\[31:0\]\s*VERSION\s*=\s*ENABLE_T5\s*\?\s*32'h([0-9A-Fa-f_]+)\s*:")


def image_version(source=SOURCE):
    matches = PATTERN.findall(pathlib.Path(source).read_text())
    if len(matches) != 1:
        raise ValueError(f"{source}: expected one VERSION localparam, found {len(matches)}")
    return int(matches[0].replace("_", ""), 16)


if __name__ == "__main__":
    try:
        value = image_version(sys.argv[1] if len(sys.argv) > 1 else SOURCE)
    except (OSError, ValueError) as error:
        print(f"image_version: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"0x{value:08X}")
