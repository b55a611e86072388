#!/usr/bin/env python3
# ============================================================================
# check_usercode.py
# USERCODE of a packed bitstream against the image VERSION
# ============================================================================
import re
import subprocess
import sys

USERCODE_LINE = re.compile(r"^bitstream: set USERCODE to 0x([0-9A-Fa-f]{8})$")


def read_usercodes(bitstream, timeout=300):
    # ecpunpack decodes the whole command stream and checks its CRCs, so a
    # damaged bitstream fails here too
    result = subprocess.run(["ecpunpack", str(bitstream), "/dev/null"], capture_output=True, text=True,
                            timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"ecpunpack failed ({result.returncode}): {result.stderr.strip()[-300:]}")
    lines = (result.stdout + result.stderr).splitlines()
    return [int(match.group(1), 16) for match in map(USERCODE_LINE.match, lines) if match]


def main(arguments):
    if len(arguments) != 2:
        print("usage: check_usercode.py BITSTREAM EXPECTED", file=sys.stderr)
        return 2
    bitstream, expected = arguments[0], int(arguments[1], 0)
    try:
        codes = read_usercodes(bitstream)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"usercode: FAIL {bitstream}: {error}")
        return 1
    if len(codes) != 1:
        print(f"usercode: FAIL {bitstream}: {len(codes)} USERCODE commands, expected one")
        return 1
    if codes[0] != expected:
        print(f"usercode: FAIL {bitstream}: USERCODE 0x{codes[0]:08X}, expected 0x{expected:08X}")
        return 1
    print(f"usercode: pass {bitstream}: USERCODE 0x{codes[0]:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
