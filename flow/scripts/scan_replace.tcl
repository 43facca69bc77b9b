# ============================================================================
# scan_replace.tcl : every flip-flop becomes a scan flip-flop
# ============================================================================

# Replacement runs before the power grid, since scan_replace fails on this
# kit once the grid is built.  Placed timing then includes the scan flops.
scan_replace

# scan enable now, scan data once the flops are placed
set block [ord::get_db_block]
set scan_enable [[$block findBTerm test_se] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL"} {
    $enable connect $scan_enable
  }
}

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    incr flops
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  }
}
puts "scan_replace.tcl: $scan_flops scan flip-flops, $flops plain flip-flops left"
if {$flops} {
  error "scan_replace.tcl: $flops flip-flops have no scan replacement"
}
