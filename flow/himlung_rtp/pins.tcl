# ============================================================================
# pins.tcl : top pins by port group and edge
# ============================================================================

# The hit port sits at the middle of the west edge beside the hit ingress,
# the seed port on the north edge above the seed loader, and the result port
# on the east edge at the end of the spine.  Ring, scan, reset and the ring
# clock lie on the south edge under the column, and core_clk at the foot of
# the plain channel, where its trunk starts.

source $::env(HOOK_DIR)/pin_util.tcl
source $::env(LEVEL_DIR)/geometry.tcl

# North and south pins lie over the column's logic, east of the queue SRAMs
# that stand at its ends.
set queue_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set queue_short  [ord::dbu_to_microns [$queue_master getHeight]]
set column_mid   [expr {($core_x0 + $queue_short + $::env(MACRO_HALO_UM) + $column_x1) / 2.0}]
set die_mid    [expr {($die_y0 + $die_y1) / 2.0}]

# Metal3 tracks are 0.42 um apart and Metal4 tracks 0.48 um
set placed 0
incr placed [place_pin_row $block west $die_mid 2.52 Metal3 {
  {hit_valid hit_data hit_ready}
}]
incr placed [place_pin_row $block north $column_mid 2.40 Metal4 {
  {seed_valid seed_data seed_ready}
}]
incr placed [place_pin_row $block east $spine_mid 2.10 Metal3 {
  {result_valid result_data result_ready}
}]
incr placed [place_pin_row $block south $column_mid 2.40 Metal4 {
  {ring_clk ring_rst_n ring_in ring_in_frame ring_out ring_out_frame}
  {core_rst_n}
  {test_mode test_se test_si test_so}
}]
incr placed [place_pin_row $block south [expr {($channel_x0 + $channel_x1) / 2.0}] 2.40 Metal4 {
  {core_clk}
}]

if {$placed != [llength [$block getBTerms]]} {
  error "pins.tcl: $placed of [llength [$block getBTerms]] ports are placed"
}
