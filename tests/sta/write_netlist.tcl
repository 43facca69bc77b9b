# ============================================================================
# write_netlist.tcl : netlist of a flow database without physical cells
# ============================================================================

read_db $::env(ODB)

# Fill, decap and tap cells carry no timing and have no Liberty.  Antenna
# diodes stay: their Liberty gives the pin's capacitance, and the SPEF
# names their pins, so that without them the nets they sit on lose that
# load and read as partly annotated.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    set type [$master getType]
    if {!$signal || [string match ENDCAP* $type]
        || $type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VERILOG)
