# ============================================================================
# write_netlist.tcl : simulation netlist from a flow database
# ============================================================================

# Cells without signal pins (fillers, decaps) and antenna diodes are left
# out, as in the flow's final netlist.
read_db $::env(NETLIST_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals || [string match *ANTENNA* [$master getType]] || [string match *WELLTAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
