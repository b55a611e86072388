# ============================================================================
# framer_ooc.py
# Clock constraint for the framer out-of-context run
# ============================================================================

# 90 MHz core clock plus one third
ctx.addClock("clock", 120)
