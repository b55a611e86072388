#!/usr/bin/env python3
# ============================================================================
# planted_faults.py
# Each framer check must fail on its planted fault
# ============================================================================

import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUN_LIMIT = 600

# file, original text, planted text, check that must fail
PLANTS = [
    ("rtl/framer/header_crc.sv", "32'h04C11DB7", "32'h04C11DB6", "crc known answer"),
    ("rtl/framer/framer_channel.sv", "countdown_following = 3'd4;", "countdown_following = 3'd3;",
     "countdown sequence"),
    ("rtl/framer/framer_channel.sv", "assign busy      = request_held || (countdown != 3'd0);",
     "assign busy      = request_held;", "refusal"),
    ("rtl/framer/framer_channel.sv", "assign encoder_t           = t_current;",
     "assign encoder_t           = t_pending;", "rate straddle"),
    ("rtl/framer/framer_channel.sv", "else if (step && row_kind == ROW_IDLE)",
     "else if (step && row_kind != ROW_HEADER)", "idle prbs continuity"),
    ("rtl/framer/framer_channel.sv", "localparam logic [31:0] FILL_WORD      = 32'hAAAAAAAA;",
     "localparam logic [31:0] FILL_WORD      = 32'h55555555;", "header fields and crc"),
    ("rtl/framer/framer_channel.sv", "ROW_DATA:   raw_word = data_word;", "ROW_DATA:   raw_word = data_word ^ 32'h1;",
     "data rows"),
    ("rtl/framer/framer_channel.sv", "assign row_take = row_decide && row_available && !test_active;",
     "assign row_take = row_available && !test_active;", "row sequence and lockstep"),
    ("rtl/framer/framer_channel.sv", "idle_rows <= idle_rows + 32'd1;", "idle_rows <= idle_rows + 32'd2;",
     "row counters"),
    ("rtl/framer/row_sequencer.sv", "assign launch_following = 1'b0;",
     "assign launch_following = header_capture && !launch;", "throughput"),
    ("rtl/framer/framer_channel.sv", "        if (device_reset) begin\n            t_current            <= T_RESET;",
     "        if (device_reset || reset) begin\n            t_current            <= T_RESET;", "core restart"),
    ("rtl/framer/framer_channel.sv", "if (reset && countdown != 3'd0) begin", "if (1'b0) begin", "core restart"),
    ("rtl/framer/framer_channel.sv", "assign rate_configured = request_held ? request_t : t_pending;",
     "assign rate_configured = t_pending;", "core restart"),
    ("rtl/framer/framer_channel.sv", "assign row_word_ready = buffer_count != 3'd4;",
     "assign row_word_ready = buffer_count != 3'd5;", "data rows"),
    ("rtl/framer/framer_channel.sv", "countdown_following = countdown - 3'd1;",
     "countdown_following = (countdown == 3'd2) ? countdown : countdown - 3'd1;", "countdown sequence"),
    ("rtl/framer/framer_channel.sv", "countdown_following = countdown - 3'd1;",
     "countdown_following = (countdown == 3'd1) ? countdown : countdown - 3'd1;", "countdown sequence"),
]


def run_plant(build: pathlib.Path, index: int, plant) -> bool:
    path, original, planted, check = plant
    tree = build / f"plant_{index}"
    shutil.rmtree(tree, ignore_errors=True)
    for folder in ("rtl/common", "rtl/framer", "rtl/prbs", "tests/framer"):
        shutil.copytree(ROOT / folder, tree / folder)
    target = tree / path
    text = target.read_text()
    if text.count(original) != 1:
        print(f"plant {index}: text not found once in {path}")
        return False
    target.write_text(text.replace(original, planted))

    objects = tree / "objects"
    sources = sorted((tree / "rtl/common").glob("*.sv")) + sorted((tree / "rtl/framer").glob("*.sv"))
    sources += [tree / "rtl/prbs/generator_registers.sv", tree / "rtl/prbs/core_test_registers.sv"]
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-TIMESCALEMOD", "-j", "3",
                       "--top-module", "framer_testbench", "-Mdir", str(objects)]
    compile_command += [str(source) for source in sources] + [str(tree / "tests/framer/framer_testbench.sv")]
    started = time.monotonic()
    built = subprocess.run(compile_command, capture_output=True, text=True)
    build_seconds = time.monotonic() - started
    if built.returncode != 0:
        print(f"plant {index}: does not build")
        return False

    started = time.monotonic()
    try:
        result = subprocess.run([str(objects / "Vframer_testbench")], capture_output=True, text=True,
                                timeout=RUN_LIMIT)
        output, returncode = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, returncode = "", None
    run_seconds = time.monotonic() - started
    (tree / "run.log").write_text(output)

    match = re.search(rf"^{re.escape(check)}\s+\d+\s+passed\s+(\d+)\s+failed", output, re.MULTILINE)
    caught = returncode not in (0, None) and match is not None and int(match.group(1)) > 0
    first = re.search(rf"^FAIL {re.escape(check)} at .*$", output, re.MULTILINE)

    # a time-out, the bench's own or this script's, fails no check and is a miss
    if returncode is None:
        how = f"NOT CAUGHT, run killed after {RUN_LIMIT} s"
    elif "time-out" in output:
        how = "NOT CAUGHT, bench time-out"
    elif caught:
        how = f"{check} failed as required ({match.group(1)} failures)"
    else:
        how = "NOT CAUGHT"
    print(f"plant {index}: {path}: '{original}' -> '{planted}': {how}, "
          f"build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    if first:
        print(f"    {first.group(0)}")
    return caught


def main() -> int:
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/tests/framer_plants")
    build.mkdir(parents=True, exist_ok=True)
    results = [run_plant(build, index, plant) for index, plant in enumerate(PLANTS)]
    print(f"{sum(results)} of {len(results)} planted faults caught")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
