# ============================================================================
# line_ooc.py
# Clock constraints for the line out-of-context run
# ============================================================================

# Each clock plus one third: line word 150 MHz, core 90 MHz, management
# 50 MHz. The frequencies can be overridden for a run through LINE_OOC_CLOCKS
# (line,core,management in MHz).
import os

line, core, management = (float(value) for value in
                          os.environ.get("LINE_OOC_CLOCKS", "200,120,66.67").split(","))
ctx.addClock("line_clock",       line)
ctx.addClock("core_clock",       core)
ctx.addClock("management_clock", management)
