# ============================================================================
# post_grt.tcl : partition pin and SRAM input diodes after global route repair
# ============================================================================

source $::env(HOOK_DIR)/sram_pin_diodes.tcl

set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set offset [ord::microns_to_dbu 12.0]

# ----------------------------------------------------------------------------
# Partition pin diodes
# ----------------------------------------------------------------------------
# The partition abstract carries no antenna figures, so wires that end at
# its pins can break the antenna rule in the GDS while check_antennas
# passes.  A diode stands outside each partition input, and beside each
# gate that a partition output drives.  They go in after the stage's repair,
# because repair_design counts a diode as a load toward the fanout limit and
# sign-off does not.
proc add_diode {block master net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

global_route -start_incremental
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtp_partition"} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - $offset}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      add_diode $block $diode $net $x $y diode_pin_[incr count]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode $net $x $y diode_load_[incr count]
      }
    }
  }
}
puts "post_grt.tcl: $count partition pin diodes"

# ----------------------------------------------------------------------------
# SRAM input diodes
# ----------------------------------------------------------------------------
# One diode on each input net of the queue's SRAMs, outside their halo
# (flow/scripts/sram_pin_diodes.tcl), after the stage's repair for the
# same reason.
set sram_count [sram_pin_diodes $block $diode \
                  [ord::microns_to_dbu [expr {$::env(MACRO_HALO_UM) + 2.0}]]]
puts "post_grt.tcl: $sram_count SRAM input diodes"

detailed_placement -max_displacement {800 1600}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
