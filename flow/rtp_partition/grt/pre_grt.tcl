# ============================================================================
# pre_grt.tcl : clock nets on default rules
# ============================================================================

# The tree builder puts its upper nets on a wide-spacing rule, and global
# routing then stopped in repair with a heap underflow on such a net
# (GRT-0183).  Inside the partition the tree needs no such rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_grt.tcl: $cleared clock nets back on the default rule"
