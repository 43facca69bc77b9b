# ============================================================================
# workload_power.tcl : workload power of every instance of one level
# ============================================================================

set level   $::env(LEVEL)
set folder  $::env(FOLDER)

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set_cmd_units -time ns

create_clock -name core_clk -period 7.27 [get_ports core_clk]
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
}
set_propagated_clock [all_clocks]

set corner [sta::cmd_scene]
set figures [open $folder/figures.tsv w]

proc figure {args} {
  puts $::figures [join $args \t]
  puts [join $args " "]
}

# ----------------------------------------------------------------------------
# Power of every instance at one activity scope
# ----------------------------------------------------------------------------
# The simulation traces nets, so each net's activity goes on its driver, an
# output pin or an input port, and the loads take it from there.  Drivers
# whose net the trace does not hold are counted and listed.
proc annotate {scope} {
  set path $::env(ACTIVITY)/[string map {/ .} $scope].tsv
  if {![file readable $path]} {
    error "no activity table $path"
  }
  set activity [dict create]
  set table [open $path]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list $density $duty]
  }
  close $table

  set drivers 0
  set left {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    incr drivers
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    } else {
      lappend left $name
    }
  }
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      error "[get_full_name $inst] has no liberty cell"
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[get_property $pin direction] ne "output"} continue
      incr drivers
      set name [string map {\\ {}} [get_full_name [$pin net]]]
      if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density $density -duty $duty
      } else {
        lappend left [get_full_name $pin]
      }
    }
  }
  set list [open $::folder/unannotated_[file tail $scope].txt w]
  puts $list [join $left \n]
  close $list
  figure ANNOTATED $scope $drivers [expr {$drivers - [llength $left]}]
}

# instance name to {class internal switching leakage total}, in W
proc measure {scope} {
  global power
  array unset power
  set sums [dict create]
  set table [open $::folder/instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      set class sram
    } elseif {$cell eq "rtp_partition"} {
      set class partition
    } else {
      set class cells
    }
    set values [sta::instance_power $inst $::corner]
    set name [string map {\\ {}} [get_full_name $inst]]
    set power($name) [concat $class $values]
    puts $table [join [concat $name $cell $values] \t]
    foreach kind {internal switching leakage total} value $values {
      set key "$class $kind"
      set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
      dict set sums $key [expr {$sum + $value}]
    }
  }
  close $table
  foreach class {cells sram partition} {
    if {[dict exists $sums "$class total"]} {
      figure POWER $scope $class [dict get $sums "$class internal"] [dict get $sums "$class switching"] \
        [dict get $sums "$class leakage"] [dict get $sums "$class total"]
    }
  }
  report_power > $::folder/report_power_[file tail $scope].txt
}

set scope $::env(SCOPE)
annotate $scope
measure $scope

# The top's partitions take the power that the partition's own run
# measured, since their Liberty views carry none.
if {$level eq "partition"} {
  set total 0.0
  foreach name [array names power] {
    set total [expr {$total + [lindex $power($name) 4]}]
  }
  set summary [open $folder/summary.tcl w]
  puts $summary [list set partition_power $total]
  close $summary
} else {
  source $::env(PARTITION_POWER)
  foreach name [array names power] {
    if {[lindex $power($name) 0] ne "partition"} continue
    lset power($name) 4 $partition_power
    figure POWER $name measured 0 0 0 $partition_power
  }
}

# ----------------------------------------------------------------------------
# Instance power for the grid runs
# ----------------------------------------------------------------------------
set table [open $folder/grid_power.tsv w]
foreach name [lsort [array names power]] {
  puts $table "$name\t[lindex $power($name) 4]"
}
close $table
close $figures
puts "WORKLOAD_POWER DONE"
