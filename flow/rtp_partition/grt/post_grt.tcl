# ============================================================================
# post_grt.tcl : SRAM input diodes and antenna repair before detailed routing
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM input diodes
# ----------------------------------------------------------------------------
# One diode on each SRAM input's net, outside the SRAM's halo
# (flow/scripts/sram_pin_diodes.tcl).  They go in after the stage's repair,
# because repair_design counts a diode as a load toward the fanout limit
# and sign-off does not.
source $::env(HOOK_DIR)/sram_pin_diodes.tcl

set block [ord::get_db_block]
global_route -start_incremental
set count [sram_pin_diodes $block [[ord::get_db] findMaster sg13g2_antennanp] \
             [ord::microns_to_dbu [expr {$::env(MACRO_HALO_UM) + 2.0}]]]
puts "post_grt.tcl: $count SRAM input diodes"
detailed_placement -max_displacement {400 800}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt

# ----------------------------------------------------------------------------
# Antenna repair with margin
# ----------------------------------------------------------------------------
# Every antenna miss left after detailed routing costs another pass of the
# router over the whole block, so the global routes are repaired to 30%
# under the rule's ratio first.
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
