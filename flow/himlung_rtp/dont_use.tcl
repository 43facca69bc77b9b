# ============================================================================
# dont_use.tcl : smallest repeaters barred from top repair
# ============================================================================

# Repair strung sg13g2_buf_1 and sg13g2_inv_1 repeaters along the hit
# broadcast, at 0.84 to 1.24 ns of slew once extracted.  Synthesis may
# still use them in logic.  Every stage of the top that repairs sources
# this, global placement too, whose timing-driven repair keeps its buffers.
set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
