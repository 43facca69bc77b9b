# ============================================================================
# leaves.tcl : clock branch delays, fanout and slew of the top
# ============================================================================

# The tree builder does not balance gated branches against ungated ones, so
# the top's registers spread over about 1.7 ns around the partitions'
# flip-flops.  Here every early branch of core_clk gets a delay chain of its
# own, as high in the tree as its sinks still agree.  Before that, clock
# nets are split to the fanout limit and long clock wires are repeated.

namespace eval leaves {
  variable block     [ord::get_db_block]
  variable max_loads 8
  variable max_slew  0.15
  variable band      0.25
  variable inner     0.18
  variable min_step  0.08
  variable added     0

  # Delay of each chain cell at the slow corner under a light load, from the
  # library.  The figures are replaced by the delays measured on the cells
  # already placed, round by round.
  variable step_delay [dict create \
    sg13g2_dlygate4sd3_1 0.59 \
    sg13g2_dlygate4sd2_1 0.30 \
    sg13g2_dlygate4sd1_1 0.22 \
    sg13g2_buf_4         0.15 \
    sg13g2_buf_2         0.12]
  variable inserted {}
}

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------
# the input that carries the clock through a tree cell, or NULL
proc leaves::clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

proc leaves::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc leaves::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc leaves::sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "leaves.tcl: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc leaves::location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks a clock tree from a port and records every net, its loads and the
# net below each tree cell.  Loads are sinks (register and SRAM clock
# pins, with their arrival), held pins (the partitions' clock pins), tree
# cell inputs, or dummy loads that drive nothing.
proc leaves::walk {port} {
  variable block
  variable nets
  variable loads
  variable below
  variable arrival
  variable held
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend nets $net
    set list {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend list $iterm
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "rtp_partition"} {
        dict set held $iterm 1
        continue
      }
      if {[dict exists $arrival $iterm]} continue
      if {[clock_input $inst] ne $iterm} continue
      set out [output $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      dict set below $iterm [$out getNet]
      lappend stack [$out getNet]
    }
    dict set loads $net $list
  }
}

# Rebuilds the view of both trees and measures every sink: the late
# arrival at the slow corner, as balance.tcl measures it.
proc leaves::survey {} {
  variable nets  {}
  variable loads [dict create]
  variable below [dict create]
  variable held  [dict create]
  variable arrival [dict create]
  variable sink_pins {}
  estimate_parasitics -placement
  set pins [all_registers -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[sta::pin_direction $pin] eq "input" && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "rtp_partition"} continue
    dict set arrival $iterm [get_property $pin arrival_max_rise]
    lappend sink_pins $iterm
  }
  walk core_clk
  walk ring_clk
  variable stats [dict create]
  variable core [spread core_clk]
  variable ring [spread ring_clk]
}

# Sink count, arrival sum, first and last arrival under a load, and whether
# a held pin lies under it.  Results are kept for the balancing pass.
proc leaves::gather {iterm} {
  variable arrival
  variable held
  variable below
  variable loads
  variable stats
  if {[dict exists $arrival $iterm]} {
    set value [dict get $arrival $iterm]
    set result [list 1 $value $value $value 0]
  } elseif {[dict exists $held $iterm]} {
    set result {0 0.0 1e9 -1e9 1}
  } elseif {![dict exists $below $iterm]} {
    set result {0 0.0 1e9 -1e9 0}
  } else {
    lassign {0 0.0 1e9 -1e9 0} count sum first last frozen
    foreach load [dict get $loads [dict get $below $iterm]] {
      lassign [gather $load] n s f l h
      incr count $n
      set sum    [expr {$sum + $s}]
      set first  [expr {min($first, $f)}]
      set last   [expr {max($last, $l)}]
      set frozen [expr {$frozen || $h}]
    }
    set result [list $count $sum $first $last $frozen]
  }
  dict set stats $iterm $result
  return $result
}

# arrivals of the sinks reached from a port
proc leaves::spread {port} {
  variable block
  set count 0
  set sum 0.0
  set first 1e9
  set last -1e9
  foreach load [dict get $leaves::loads [[$block findBTerm $port] getNet]] {
    lassign [gather $load] n s f l
    incr count $n
    set sum [expr {$sum + $s}]
    set first [expr {min($first, $f)}]
    set last [expr {max($last, $l)}]
  }
  return [list $count [expr {$count ? $sum / $count : 0.0}] $first $last]
}

# worst slew at any load of the top's own clock nets, and the largest fanout
proc leaves::electrical {} {
  variable loads
  variable block
  set worst_slew 0.0
  set worst_fanout 0
  dict for {net list} $loads {
    set fanout [expr {[llength $list] + [llength [$net getBTerms]]}]
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
    foreach iterm $list {
      set worst_slew [expr {max($worst_slew, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return [list $worst_slew $worst_fanout]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Inserts a cell ahead of some loads of one net, at a location in DBU, and
# returns its clock input.
proc leaves::insert {master net pins x y name} {
  variable added
  variable inserted
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $pins {sta_pin $iterm}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  set below [[lindex $pins 0] getNet]
  $below setSigType CLOCK
  set cell [[driver $below] getInst]
  incr added
  lappend inserted $cell
  return [clock_input $cell]
}

# Splits pins into groups of at most size pins within span DBU, halving
# each set across its longer side.
proc leaves::groups {pins size span} {
  set items [lmap iterm $pins {concat $iterm [location $iterm]}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && max($width, $height) <= $span} {
    return [list $pins]
  }
  set sorted [lmap item [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items] {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [groups [lrange $sorted $half end] $size $span]]
}

proc leaves::centre {pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [location $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# nets that lead to a partition clock pin, which belong to the trunk
proc leaves::trunk_net {net} {
  variable stats
  foreach iterm [dict get $leaves::loads $net] {
    if {[dict exists $stats $iterm] && [lindex [dict get $stats $iterm] 4]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# Nets over the fanout limit are split into groups of nearby loads, each
# behind a buffer like the net's own driver.
proc leaves::split_fanout {} {
  variable loads
  variable max_loads
  set split 0
  dict for {net list} $loads {
    if {[llength $list] <= $max_loads} continue
    set master sg13g2_buf_16
    set source [driver $net]
    if {$source ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      set master [[[$source getInst] getMaster] getName]
    }
    foreach group [groups $list $max_loads 1e12] {
      insert $master $net $group {*}[centre $group] clk_fanout
    }
    incr split
  }
  return $split
}

# Loads over the slew limit.  A weak driver (a clock gate or a small cell)
# gets a buffer beside it.  Otherwise the far loads are grouped, and each
# group gets a buffer halfway along the wire, or at its centre when it lies
# close to the driver.
proc leaves::repair_slew {} {
  variable loads
  variable max_slew
  variable max_loads
  variable block
  set reach [ord::microns_to_dbu 150]
  set span  [ord::microns_to_dbu 250]
  set repaired 0
  dict for {net list} $loads {
    if {[trunk_net $net]} continue
    set slow {}
    foreach iterm $list {
      if {[get_property [sta_pin $iterm] slew_max] > $max_slew} {
        lappend slow $iterm
      }
    }
    if {![llength $slow]} continue
    incr repaired
    set source [driver $net]
    if {$source eq "NULL"} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set sx [expr {([$box xMin] + [$box xMax]) / 2}]
      set sy [expr {([$box yMin] + [$box yMax]) / 2}]
      set strong 1
    } else {
      lassign [location $source] sx sy
      set strong [regexp {^sg13g2_buf_(8|16)$} [[[$source getInst] getMaster] getName]]
    }
    if {!$strong} {
      insert sg13g2_buf_8 $net $list $sx $sy clk_slew
      continue
    }
    foreach group [groups $slow $max_loads $span] {
      lassign [centre $group] gx gy
      if {abs($gx - $sx) + abs($gy - $sy) > $reach} {
        set gx [expr {($gx + $sx) / 2}]
        set gy [expr {($gy + $sy) / 2}]
      }
      set master [expr {[llength $group] > 2 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
      insert $master $net $group $gx $gy clk_slew
    }
  }
  return $repaired
}

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------
# Plans delays for the loads of a net.  A load is delayed as a whole when
# one delay can bring all its sinks within the inner band around the
# target, and is otherwise searched further down.  Loads that can share a
# delay share one chain.  Loads with a partition under them are never
# delayed.
proc leaves::visit {net target} {
  variable stats
  variable below
  variable loads
  variable inner
  variable min_step
  variable max_loads
  variable plan
  set candidates {}
  foreach iterm [dict get $loads $net] {
    lassign [dict get $stats $iterm] count sum first last frozen
    if {$count == 0 || $first >= $target - $inner} continue
    set low  [expr {$target - $inner - $first}]
    set high [expr {$target + $inner - $last}]
    if {!$frozen && $low <= $high} {
      set ideal [expr {min(max($target - $sum / $count, $low), $high)}]
      if {$ideal >= $min_step} {
        lappend candidates [list $iterm $low $high $ideal]
      }
    } elseif {[dict exists $below $iterm]} {
      visit [dict get $below $iterm] $target
    }
  }

  set group {}
  foreach candidate [concat [lsort -real -index 3 $candidates] {{}}] {
    lassign $candidate iterm low high ideal
    if {[llength $group] && ($iterm eq "" || [llength $group] == $max_loads ||
                             max($group_low, $low) > min($group_high, $high))} {
      set sum 0.0
      foreach member $group {
        set sum [expr {$sum + [lindex $member 3]}]
      }
      set delay [expr {min(max($sum / [llength $group], $group_low), $group_high)}]
      dict set plan [lmap member $group {lindex $member 0}] $delay
      set group {}
    }
    if {$iterm eq ""} break
    if {![llength $group]} {
      set group_low  $low
      set group_high $high
    }
    lappend group $candidate
    set group_low  [expr {max($group_low, $low)}]
    set group_high [expr {min($group_high, $high)}]
  }
}

# Builds a chain of delay cells ahead of some loads of one net, each new
# cell ahead of the last, all at the loads.  Delay cells have a weak
# output, so several loads, a buffer or a macro are fed through a buffer.
proc leaves::delay_chain {pins delay} {
  variable step_delay
  variable min_step
  lassign [centre $pins] x y
  set master [[[lindex $pins 0] getInst] getMaster]
  set head [lindex $pins 0]
  if {[llength $pins] > 1 || [$master isBlock] || [regexp {^sg13g2_(buf|inv)_(4|8|16)$} [$master getName]]} {
    set step [dict get $step_delay sg13g2_buf_4]
    if {$delay < $step - $min_step / 2} {
      return
    }
    set buffer [expr {[llength $pins] > 2 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set head [insert $buffer [$head getNet] $pins $x $y clk_leaf]
    set delay [expr {$delay - $step}]
  }
  while {$delay >= $min_step} {
    set choice ""
    dict for {cell step} $step_delay {
      if {[string match sg13g2_buf_* $cell] && $cell ne "sg13g2_buf_2" || $step > $delay + $min_step / 2} continue
      if {$choice eq "" || $step > [dict get $step_delay $choice]} {
        set choice $cell
      }
    }
    if {$choice eq ""} break
    set head [insert $choice [$head getNet] [list $head] $x $y clk_leaf]
    set delay [expr {$delay - [dict get $step_delay $choice]}]
  }
}

# delays of the chain cells placed so far, by master
proc leaves::measure_steps {} {
  variable inserted
  variable step_delay
  set sums [dict create]
  foreach cell $inserted {
    set master [[$cell getMaster] getName]
    if {![dict exists $step_delay $master]} continue
    set in  [sta_pin [clock_input $cell]]
    set out [sta_pin [output $cell]]
    dict lappend sums $master [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
  }
  dict for {master values} $sums {
    dict set step_delay $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
proc leaves::target {} {
  expr {[mean_arrival [get_pins u_partition_*/core_clk]] + ($::inner_min + $::inner_max) / 2.0}
}

leaves::survey
set leaves_before [concat $leaves::core [leaves::electrical]]
puts [format "leaves.tcl: top registers %.3f to %.3f ns, mean %.3f, target %.3f" \
  {*}[lrange $leaves::core 2 3] [lindex $leaves::core 1] [leaves::target]]

# ----------------------------------------------------------------------------
# Fanout and slew
# ----------------------------------------------------------------------------
set leaves_split 0
while {[set count [leaves::split_fanout]]} {
  incr leaves_split $count
  leaves::survey
}
set leaves_fanout $leaves::added

for {set round 0} {$round < 8} {incr round} {
  if {![leaves::repair_slew]} break
  leaves::survey
}
set leaves_slew [expr {$leaves::added - $leaves_fanout}]
puts "leaves.tcl: $leaves_split nets split by $leaves_fanout buffers, $leaves_slew slew buffers in $round rounds"

# ----------------------------------------------------------------------------
# Root chain
# ----------------------------------------------------------------------------
# The latest branch cannot be made earlier here, so when it lies past the
# band the whole tree starts earlier: cells of balance.tcl's delay chain are
# taken out, or failing that the partitions' branches are delayed.
set leaves_excess [expr {[lindex $leaves::core 3] - [leaves::target] - $leaves::inner}]
set leaves_trimmed {}
foreach cell [lsort -dictionary [get_cells -quiet clk_delay*]] {
  if {$leaves_excess <= 0} break
  set step [expr {[get_property [get_pins [get_full_name $cell]/X] arrival_max_rise] - \
                  [get_property [get_pins [get_full_name $cell]/A] arrival_max_rise]}]
  lappend leaves_trimmed [get_full_name $cell]
  set leaves_excess [expr {$leaves_excess - $step}]
}
if {[llength $leaves_trimmed]} {
  remove_buffers {*}$leaves_trimmed
  leaves::survey
}
set leaves_late 0
while {[lindex $leaves::core 3] > [leaves::target] + $leaves::band && $leaves_late < 10} {
  incr leaves_late
  foreach pin {clk_west/A clk_east/A} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    leaves::insert sg13g2_buf_8 [$iterm getNet] [list $iterm] {*}[leaves::location $iterm] clk_partition_late
  }
  leaves::survey
}
puts [format "leaves.tcl: %d chain cells taken out, %d partition delay buffers, registers %.3f to %.3f ns, target %.3f" \
  [llength $leaves_trimmed] $leaves_late {*}[lrange $leaves::core 2 3] [leaves::target]]

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------
set leaves_root [[$leaves::block findBTerm core_clk] getNet]
for {set round 0} {$round < 4} {incr round} {
  leaves::measure_steps
  set leaves::plan [dict create]
  leaves::visit $leaves_root [leaves::target]
  puts [format "leaves.tcl: round %d, %d branches, registers %.3f to %.3f ns" \
    $round [dict size $leaves::plan] {*}[lrange $leaves::core 2 3]]
  if {[info exists ::env(LEAVES_DEBUG)]} {
    dict for {pins delay} $leaves::plan {
      set iterm [lindex $pins 0]
      puts [format "PLAN %-60s %-22s %d n %4d delay %.3f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[[$iterm getInst] getMaster] getName] [llength $pins] [lindex [dict get $leaves::stats $iterm] 0] $delay]
    }
  }
  set count $leaves::added
  dict for {pins delay} $leaves::plan {
    leaves::delay_chain $pins $delay
  }
  if {$leaves::added == $count} break
  leaves::survey
  for {set repair 0} {$repair < 4 && [leaves::repair_slew]} {incr repair} {
    leaves::survey
  }
}
