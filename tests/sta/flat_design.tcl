# ============================================================================
# flat_design.tcl : flat top and partitions for one mode and corner
# ============================================================================

set root      $::env(FLAT_ROOT)
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set results   [open $::env(FLAT_RESULTS) w]

proc result {args} {
  puts $::results [join $args \t]
  flush $::results
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come from the flow's platform, as the flow and sign-off
# read them.  The PDK's own copies are a later revision with other tables.
set corners {
  slow {cells slow_1p08V_125C sram slow_1p08V_125C role slow}
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C role fast}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
set names [dict get $corners $corner]

set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $names cells].lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros      {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

read_liberty $stdcell_lib
foreach macro $macros {
  read_liberty $sram_dir/${macro}_[dict get $names sram].lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The partition is read after the top, so its netlist defines the module
# even if the top carried an empty one.  Its abstract Liberty is never read.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design himlung_rtp

set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set counts {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(u_partition_\d+)/} [get_full_name $pin] -> level]} {
    dict incr counts $level
  } else {
    dict incr counts top
  }
}
foreach level [concat top $partitions] {
  if {![dict exists $counts $level]} {
    error "$level holds no register: the partition netlist is not bound"
  }
  result registers $level [dict get $counts $level]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   [dict get $names cells]
set ::SIGNOFF_ROLE     [dict get $names role]
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}

cd $root
source constraints/himlung_rtp.sdc
cd $::env(FLAT_SESSION)

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ----------------------------------------------------------------------------
# Derates and uncertainty against the limits
# ----------------------------------------------------------------------------
# The constraints are read back as the timer holds them.  A derate or an
# uncertainty below the specification's is raised to it and reported, so
# the flat run is never looser than sign-off.
write_sdc -no_timestamp -digits 4 effective.sdc
set sdc [open effective.sdc]
set lines [split [read $sdc] \n]
close $sdc

# Every design derate counts for the slots it names: cell or net delays,
# clock or data paths, early or late.
set derates {}
set held    {}
foreach line $lines {
  if {[regexp {^set_timing_derate\s+(.*)\s+([0-9.]+)$} $line -> options value]
      && ![regexp {\[|-cell_check} $options]} {
    set side  [expr {[string match *-early* $options] ? "early" : "late"}]
    set types [regexp -all -inline -- {cell_delay|net_delay} $options]
    set paths [regexp -all -inline -- {-clock|-data} $options]
    foreach type [expr {[llength $types] ? $types : {cell_delay net_delay}}] {
      foreach path [expr {[llength $paths] ? $paths : {-clock -data}}] {
        dict set derates $side,$type$path $value
      }
    }
  }
  if {[regexp {^set_clock_uncertainty\s+(-setup|-hold)?\s*([0-9.]+)\s+(\S+)$} $line -> side value clock]} {
    foreach check [expr {$side eq "" ? {setup hold} : [string range $side 1 end]}] {
      dict set held $clock $check $value
    }
  }
}

set early 0.0
set late  2.0
foreach type {cell_delay net_delay} {
  foreach path {-clock -data} {
    foreach side {early late} {
      set value 1.0
      if {[dict exists $derates $side,$type$path]} {
        set value [dict get $derates $side,$type$path]
      }
      set $side [expr {$side eq "early" ? max($early, $value) : min($late, $value)}]
    }
  }
}
if {$early > 0.95 || $late < 1.05} {
  result note "derate early $early late $late in the constraints, set to 0.95 and 1.05"
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set early 0.95
  set late  1.05
}
result derate $early $late

# The first [[timing.clock]] entry that names the clock and the mode binds.
set bound {}
foreach entry [split [string trim $::env(FLAT_CLOCK_LIMITS)] \n] {
  lassign $entry pattern modes hold setup
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $bound $name] || ![string match $pattern $name]} continue
    if {$modes ne "*" && $mode ni [split $modes ,]} continue
    dict set bound $name [dict create hold $hold setup $setup]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach check {hold setup} {
    set limit [dict get $bound $name $check]
    set value 0.0
    if {[dict exists $held $name $check]} {
      set value [dict get $held $name $check]
    }
    if {$value < $limit} {
      result note "$name $check uncertainty $value in the constraints, set to $limit"
      set_clock_uncertainty -$check $limit $clock
      set value $limit
    }
    result uncertainty $name $check $value
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEFs are read after the constraints, in the order sign-off uses, so
# the register that the port budgets count from is chosen the same way.
# Each is read with its own divider.  The partition's is read once for every
# copy, and the timer joins it to the top's nets at the partition pins.
proc read_parasitics {file args} {
  set header [open $file]
  set divider /
  while {[gets $header line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $header
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_parasitics $::env(FLAT_PARTITION_SPEF) -path $partition
  }

  # A driver with loads and no parasitics means a SPEF that does not fit the
  # netlist.  Floating outputs and unused ports carry none and are skipped.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  set section ""
  set missing {}
  set partial 0
  foreach line [split $text \n] {
    if {[regexp {Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {Found (\d+) partially} $line -> partial]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend missing $name
        continue
      }
      if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
      } else {
        set net [$pin net]
      }
      if {$net eq "NULL"} continue
      set connected [$net connected_pin_iterator]
      set loads 0
      while {[$connected has_next]} {
        if {[$connected next] ne $pin} {
          incr loads
        }
      }
      $connected finish
      if {$loads} {
        lappend missing $name
      }
    }
  }
  result parasitics unannotated [llength $missing] partial $partial
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
  }
} else {
  result note "no parasitics read"
}
