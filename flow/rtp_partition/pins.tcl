# ============================================================================
# pins.tcl : partition pins on the spine edge
# ============================================================================

# Every pin lies on the south edge, which faces the spine at the top (the
# south row is mirrored, so its pins face north).  Pins run west to east in
# the order of the spine: scan and BIST, seed, hit, clock and reset, then
# result, because the broadcast arrives from the west and the result merger
# sits at the east end.

source $::env(HOOK_DIR)/pin_util.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# Metal4 tracks are 0.48 um apart, so pins stand five tracks apart
set placed [place_pin_row $block south $centre 2.40 Metal4 {
  {test_mode test_se test_si test_so}
  {bist_start bist_done bist_fail}
  {seed_valid seed_kind seed_slot seed_word seed_data seed_ready}
  {hit_valid hit_x hit_y hit_mask hit_eoe hit_ready}
  {core_clk core_rst_n}
  {result_valid result_data result_ready}
}]

if {$placed != [llength [$block getBTerms]]} {
  error "pins.tcl: $placed of [llength [$block getBTerms]] ports are placed"
}
