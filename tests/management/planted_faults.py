#!/usr/bin/env python3
# ============================================================================
# planted_faults.py
# Each management check must fail on its planted fault
# ============================================================================

import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# file, original text, planted text, check that must fail, and the testbench
# when it is not the management testbench
PLANTS = [
    ("rtl/management/spi_target.sv", "reply[0]            = ^reply[62:1];",
     "reply[0]            = ^reply[63:1];", "reply bits"),
    ("rtl/management/spi_target.sv", "assign sclk_rise    = !cs_n_sync && sclk_sync && !sclk_last;",
     "assign sclk_rise    = !cs_n_sync && !sclk_sync && sclk_last;", "spi timing"),
    ("rtl/management/spi_target.sv", "assign parity_good    = (^receive[62:1]) == receive[0];",
     "assign parity_good    = 1'b1;", "parity error"),
    ("rtl/management/global_registers.sv", "default:              access_error = 1'b1;",
     "default:              ;", "unmapped fe"),
    ("rtl/management/register_crossing.sv", ".in    (domain_reset),\n        .out   (domain_in_reset)",
     ".in    (1'b0),\n        .out   (domain_in_reset)", "domain in reset fe"),
    ("rtl/management/channel_registers.sv",
     "    always_ff @(posedge clock) begin\n        if (device_reset)\n            t_next <= {4{3'd2}};\n"
     "        else if (write_strobe && offset == OFFSET_T_NEXT)",
     "    logic [15:0] reset_tail;\n"
     "    always_ff @(posedge clock) reset_tail <= reset ? 16'hFFFF : reset_tail >> 1;\n"
     "    always_ff @(posedge clock) begin\n        if (device_reset)\n            t_next <= {4{3'd2}};\n"
     "        else if (write_strobe && offset == OFFSET_T_NEXT && !reset_tail[0])",
     "access after reset"),
    ("rtl/management/global_registers.sv", "alarms <= (alarms & ~alarm_clear) | alarm_set;",
     "alarms <= (alarms | alarm_set) & ~alarm_clear;", "w1c against set"),
    ("rtl/management/spi_target.sv", "assign frame_complete = bit_count == 7'd64 && receive[START];",
     "assign frame_complete = bit_count >= 7'd64 && receive[START];", "frame length"),
    ("rtl/management/register_crossing.sv",
     "if (domain_in_reset || timer == TIMEOUT[$bits(timer)-1:0]) begin\n"
     "                    done          <= 1'b1;\n                    error         <= 1'b1;",
     "if (domain_in_reset || timer == TIMEOUT[$bits(timer)-1:0]) begin\n"
     "                    done          <= 1'b1;\n                    error         <= 1'b0;",
     "time-out"),
    ("rtl/management/spi_target.sv", "if (superseded || select_end)", "if (select_end)", "frame length"),
    ("rtl/management/channel_registers.sv",
     "assign write_strobe = access_valid && access_write && !access_error && access_byte_enable[0];",
     "assign write_strobe = access_valid && access_write && !access_error;", "rate control"),
    ("rtl/management/global_registers.sv", "1'b0, management_pll_lock, core_pll_lock, line_pll_lock};",
     "1'b0, management_pll_lock, line_pll_lock, core_pll_lock};", "register fields"),
    ("rtl/management/channel_registers.sv", "OFFSET_DATA_ROWS:    access_read_data = data_rows[channel];",
     "OFFSET_DATA_ROWS:    access_read_data = {data_rows[channel][15:0], data_rows[channel][31:16]};",
     "counter read"),
    ("rtl/management/global_registers.sv", "alarm_n <= ~|(alarms & alarm_enable);",
     "alarm_n <= |(alarms & alarm_enable);", "alarm pin"),
    ("rtl/management/global_registers.sv", "end else if (!reset && alarm_event[8]) begin",
     "end else if (!reset && alarm_event[8] && !alarms[8]) begin", "restart alarms"),
    ("rtl/management/global_registers.sv", "            if (core_restarts != 16'hFFFF)\n",
     "            if (1'b1)\n", "restart alarms"),
    ("rtl/management/global_registers.sv",
     "assign alarm_set = {alarm_event[10:8], alarm_event[8], alarm_event[7:0]};",
     "assign alarm_set = {alarm_event[9], alarm_event[10], alarm_event[8], alarm_event[8], alarm_event[7:0]};",
     "client gaps"),
    ("rtl/management/channel_registers.sv", "        if (device_reset)\n            t_next <= {4{3'd2}};",
     "        if (device_reset || reset)\n            t_next <= {4{3'd2}};", "t_next kept"),
    ("rtl/management/global_registers.sv", "localparam logic [31:0] VERSION  = ENABLE_T5 ? 32'h00020600",
     "localparam logic [31:0] VERSION  = ENABLE_T5 ? 32'h00020100", "reply bits"),
    ("rtl/management/global_registers.sv", "        if (device_reset)\n            control <= '0;",
     "        if (device_reset || reset)\n            control <= '0;", "kept by management reset"),
    ("rtl/management/global_registers.sv", "        if (device_reset) begin\n            alarms       <= '0;",
     "        if (device_reset || reset) begin\n            alarms       <= '0;", "kept by management reset"),
    ("rtl/management/management.sv",
     "    assign alarm_source_reset = {oscillator_reset, core_reset, oscillator_reset, oscillator_reset,",
     "    assign alarm_source_reset = {oscillator_reset, core_reset, oscillator_reset | management_reset,\n"
     "                                 oscillator_reset | management_reset,", "event in management reset"),
    ("rtl/management/register_crossing.sv", "localparam int SETTLE_CYCLES = 2;", "localparam int SETTLE_CYCLES = 1;",
     "reset over an access"),
    ("rtl/management/register_crossing.sv", "        if (management_device_reset) begin\n            held_write",
     "        if (management_device_reset || management_reset) begin\n            held_write",
     "request through reset"),
    ("rtl/common/gray_pointer_sync.sv", "source_gray <= source_value ^ (source_value >> 1);",
     "source_gray <= source_value;", "client gaps"),
    ("rtl/top/lock_supervisor.sv", "        .async_reset_in (~core_pll_lock),", "        .async_reset_in (1'b0),",
     "restart alarms"),
    ("rtl/top/lock_supervisor.sv", "            lost_last          <= '1;\n            armed              <= '0;",
     "            lost_last          <= '0;\n            armed              <= '1;", "acquisition",
     "lock_supervisor_testbench"),
    ("rtl/top/lock_supervisor.sv", "        .async_reset_in (~line_pll_lock),", "        .async_reset_in (1'b0),",
     "short loss", "lock_supervisor_testbench"),
    ("rtl/top/lock_supervisor.sv", "line_unlock       <= lost[0] && !lost_last[0] && armed[0];",
     "line_unlock       <= lost[0] && !lost_last[0] && armed[0] && !lost[1];", "loss events",
     "lock_supervisor_testbench"),
    ("rtl/top/lock_supervisor.sv",
     "datapath_restart  <= (lost[0] || lost[1]) && !datapath_lost_last && datapath_armed;",
     "datapath_restart  <= (lost[0] && !lost_last[0] && armed[0]) || (lost[1] && !lost_last[1] && armed[1]);",
     "datapath restart", "lock_supervisor_testbench"),
    ("rtl/top/lock_supervisor.sv", "datapath_locked    <= !lost[0] && !lost[1];", "datapath_locked    <= !lost[0];",
     "datapath locked", "lock_supervisor_testbench"),
]


def run_plant(build: pathlib.Path, index: int, plant) -> bool:
    path, original, planted, check = plant[:4]
    bench = plant[4] if len(plant) > 4 else "management_testbench"
    tree = build / f"plant_{index}"
    shutil.rmtree(tree, ignore_errors=True)
    for folder in ("rtl/common", "rtl/management", "rtl/top", "tests/management"):
        shutil.copytree(ROOT / folder, tree / folder)
    target = tree / path
    text = target.read_text()
    if text.count(original) != 1:
        print(f"plant {index}: text not found once in {path}")
        return False
    target.write_text(text.replace(original, planted))

    objects = tree / "objects"
    sources = sorted((tree / "rtl/common").glob("*.sv")) + [tree / "rtl/top/lock_supervisor.sv"]
    if bench == "management_testbench":
        sources += sorted((tree / "rtl/management").glob("*.sv"))
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-TIMESCALEMOD", "-j", "3",
                       "--top-module", bench, "-Mdir", str(objects)]
    compile_command += [str(source) for source in sources]
    compile_command += [str(tree / f"tests/management/{bench}.sv")]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    if built.returncode != 0:
        print(f"plant {index}: does not build")
        return False
    result = subprocess.run([str(objects / f"V{bench}")], capture_output=True, text=True,
                            timeout=900)
    match = re.search(rf"^{re.escape(check)}\s+\d+\s+passed\s+(\d+)\s+failed", result.stdout, re.MULTILINE)
    caught = result.returncode != 0 and match is not None and int(match.group(1)) > 0
    first_line = planted.splitlines()[-1].strip()
    print(f"plant {index}: {path}: -> '{first_line}': {check} "
          f"{'failed as required' if caught else 'NOT CAUGHT'}"
          + (f" ({match.group(1)} failures)" if match else ""))
    return caught


def main() -> int:
    build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/tests/management_plants")
    build.mkdir(parents=True, exist_ok=True)
    results = [run_plant(build, index, plant) for index, plant in enumerate(PLANTS)]
    print(f"{sum(results)} of {len(results)} planted faults caught")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
