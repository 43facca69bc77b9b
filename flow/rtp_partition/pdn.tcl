# ============================================================================
# pdn.tcl : partition power grid with SRAM straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the partition's supply pins, joined from
# TopMetal2 at the top.  They are 6 um wide, because the via stack from a
# Metal1 rail takes one cut for every 0.41 um of strap, and at 3.2 um its
# eight cuts carried 71% of the LEF's DC limit at 1.25 times the workload.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 45.60 -offset 11.40 \
  -spacing 16.80 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 and
# the platform grid never reaches them.  Metal5 straps across each macro pick
# them up, and the TopMetal1 straps above join the Metal5 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 10.08 -offset 2.00 -spacing 3.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
