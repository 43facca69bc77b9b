# ============================================================================
# pdn.tcl : top power grid, partitions joined from TopMetal2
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
# TopMetal2 straps cross the whole die.  TopMetal1 strap pairs at a 45.6 um
# pitch serve the column and the spine, and their offset puts one pair in
# the middle of the plain channel.  pdngen cuts them over the partitions,
# whose own TopMetal1 straps are their supply pins, and pdn_trim.tcl removes
# any that still reaches into a partition.  The 10.08 um east margin is too
# narrow for a pair and is fed from the spine.  The straps are 6 um wide,
# because a rail's via stack takes one cut for every 0.41 um of strap, and
# at 3.2 um its eight cuts carried 75% of the LEF's DC limit at 1.25 times
# the workload.  The TopMetal2 straps stay under 5 um: beside a wider line
# the deck wants 5 um of space over a parallel run of 50 um (TM2.bR), which
# the router does not know, and 6 um straps broke it with signal wires.
source $::env(LEVEL_DIR)/geometry.tcl
set pair_offset [expr {fmod($channel_x0 - $core_x0 + ($channel_x1 - $channel_x0 - 14.00) / 2.0, 45.60)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 45.60 -offset $pair_offset \
  -spacing 2.00 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.80 -pitch 48.00 -offset 12.00 \
  -spacing 19.20 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
define_pdn_grid -name partition -macro -cells rtp_partition -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Queue SRAMs
# ----------------------------------------------------------------------------
# Upright, the macros' Metal4 supply pins run east to west and the TopMetal1
# straps cross them.  Flat, Metal5 straps cross them as in the partition.
define_pdn_grid -name queue_upright -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid queue_upright -layers {Metal4 TopMetal1}

define_pdn_grid -name queue_flat -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
  -orient {R0 R180 MX MY} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid queue_flat -layer Metal5 -width 2.00 -pitch 10.08 -offset 2.00 -spacing 3.04
add_pdn_connect -grid queue_flat -layers {Metal4 Metal5}
add_pdn_connect -grid queue_flat -layers {Metal5 TopMetal1}
