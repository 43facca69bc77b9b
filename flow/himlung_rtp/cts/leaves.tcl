# ============================================================================
# leaves.tcl : clock branch delays, fanout and slew of the top
# ============================================================================

# The tree builder does not balance gated branches against ungated ones,
# so each early branch of the top's own tree gets a delay chain, placed as
# high in the tree as its sinks still agree.

namespace eval leaves {
  variable block     [ord::get_db_block]
  variable added     0

  # Fanout, slew and skew limits.  The slews are read at the slow corner
  # with placement parasitics, which lie well above the extracted ones.
  variable max_loads 8
  variable max_slew  0.15
  variable tree_slew 0.25
  variable band      0.25

  # Chains aim inside the band, because a chain's delay is only known once
  # it is placed.  Shorter steps than min_step are not worth a cell.
  variable inner     0.18
  variable min_step  0.08

  # Delay of each chain cell at the slow corner under a light load, from the
  # library.  The figures are replaced by the delays measured on the cells
  # already placed, round by round.
  variable step_delay [dict create \
    sg13g2_dlygate4sd3_1 0.59 \
    sg13g2_dlygate4sd2_1 0.30 \
    sg13g2_dlygate4sd1_1 0.22 \
    sg13g2_buf_8         0.12 \
    sg13g2_buf_2         0.12]
  variable inserted {}
  variable settled [dict create]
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
  variable loads
  variable below
  variable arrival
  variable held
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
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
  variable loads [dict create]
  variable below [dict create]
  variable held  [dict create]
  variable arrival [dict create]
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
  variable loads
  foreach load [dict get $loads [[$block findBTerm $port] getNet]] {
    lassign [gather $load] n s f l
    incr count $n
    set sum [expr {$sum + $s}]
    set first [expr {min($first, $f)}]
    set last [expr {max($last, $l)}]
  }
  return [list $count [expr {$count ? $sum / $count : 0.0}] $first $last]
}

# Worst slew at register, SRAM and clock gate pins, at the inputs of the
# tree's own buffers, and on the trunk, and the largest fanout of any net.
proc leaves::electrical {} {
  variable loads
  set worst [dict create pin 0.0 tree 0.0 trunk 0.0]
  set fanout 0
  dict for {net list} $loads {
    set fanout [expr {max($fanout, [llength $list] + [llength [$net getBTerms]])}]
    set trunk [trunk_net $net]
    foreach iterm $list {
      if {$trunk} {
        set kind trunk
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set kind tree
      } else {
        set kind pin
      }
      dict set worst $kind [expr {max([dict get $worst $kind], [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return [list {*}[dict values $worst] $fanout]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Inserts a cell ahead of some loads of one net, at a location in DBU, and
# returns its clock input.
proc leaves::insert {master net pins x y name} {
  variable added
  variable inserted
  lassign [clear $x $y] x y
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $pins {sta_pin $iterm}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  set below [[lindex $pins 0] getNet]
  $below setSigType CLOCK
  set cell [[driver $below] getInst]
  incr added
  lappend inserted [$cell getName]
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

# Moves a location in DBU off the macros, partitions and placement
# blockages to the nearest free point beside them, so that the legaliser
# need not carry the cell far.
proc leaves::clear {x y} {
  variable block
  variable blocked
  if {![info exists blocked]} {
    set blocked {}
    set margin [ord::microns_to_dbu 5]
    set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
      }
    }
    foreach box $boxes {
      lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set best {}
  set points [list [list $x $y]]
  for {set depth 0} {$depth < 3 && ![llength $best]} {incr depth} {
    set next {}
    foreach point $points {
      lassign $point px py
      set inside 0
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$px <= $x0 || $px >= $x1 || $py <= $y0 || $py >= $y1} continue
        set inside 1
        lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
      }
      set outside [expr {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]}]
      if {$inside || $outside} continue
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    set points $next
  }
  if {![llength $best]} {
    return [list $x $y]
  }
  return [lrange $best 1 2]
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
  variable loads
  foreach iterm [dict get $loads $net] {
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

# Loads over the slew limit.  The limit holds at register, SRAM and clock
# gate pins; the inputs of buffers inside the tree may see a slower edge.
# A weak driver (a clock gate or a small cell) gets a buffer beside it.
# Otherwise the far loads are grouped, and each group gets a buffer halfway
# along the wire, or at its own centre when it lies close to the driver or
# when the free spot nearest the halfway point brings it no closer.
proc leaves::repair_slew {} {
  variable loads
  variable max_slew
  variable tree_slew
  variable max_loads
  variable block
  set reach [ord::microns_to_dbu 150]
  set span  [ord::microns_to_dbu 250]
  set repaired 0
  dict for {net list} $loads {
    if {[trunk_net $net]} continue
    set slow {}
    foreach iterm $list {
      set limit [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]] ? $tree_slew : $max_slew}]
      if {[get_property [sta_pin $iterm] slew_max] > $limit} {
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
      set length [expr {abs($gx - $sx) + abs($gy - $sy)}]
      if {$length > $reach} {
        lassign [clear [expr {($gx + $sx) / 2}] [expr {($gy + $sy) / 2}]] mx my
        if {abs($gx - $mx) + abs($gy - $my) < 0.75 * $length} {
          lassign [list $mx $my] gx gy
        }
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
# one delay, at least the smallest step, can bring all its sinks within
# the inner band around the target, and is otherwise searched further
# down.  Loads that can share a delay share one chain, unless the buffer
# that would feed them is already too slow.  Loads with a partition under
# them are never delayed.
proc leaves::visit {net target} {
  variable stats
  variable below
  variable loads
  variable inner
  variable min_step
  variable max_loads
  variable plan
  variable settled
  variable step_delay
  set candidates {}
  foreach iterm [dict get $loads $net] {
    lassign [dict get $stats $iterm] count sum first last frozen
    if {$count == 0 || $first >= $target - $inner} continue
    set low  [expr {$target - $inner - $first}]
    set high [expr {$target + $inner - $last}]
    if {!$frozen && ![dict exists $settled $iterm] && $low <= $high &&
        $high >= [dict get $step_delay sg13g2_buf_2]} {
      set ideal [expr {min(max($target - $sum / $count, $low, $min_step), $high)}]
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
      if {[llength $group] == 1 || $group_high < [dict get $step_delay sg13g2_buf_8]} {
        foreach member $group {
          dict set plan [list [lindex $member 0]] [list [lindex $member 3] [lindex $member 2]]
        }
      } else {
        set delay [expr {min(max($sum / [llength $group], $group_low), $group_high)}]
        dict set plan [lmap member $group {lindex $member 0}] [list $delay $group_high]
      }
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
# cell ahead of the last, all at the loads, for a delay near the given one
# and never over the limit.  Delay cells have a weak output, so several
# loads or a macro are fed through a buf_8, and a large buffer through a
# buf_2.
proc leaves::delay_chain {pins delay limit} {
  variable step_delay
  lassign [centre $pins] x y
  set master [[[lindex $pins 0] getInst] getMaster]
  set head [lindex $pins 0]
  set total 0.0
  if {[llength $pins] > 1 || [$master isBlock]} {
    set buffer sg13g2_buf_8
  } elseif {[regexp {^sg13g2_(buf|inv)_(8|16)$} [$master getName]]} {
    set buffer sg13g2_buf_2
  } else {
    set buffer ""
  }
  if {$buffer ne ""} {
    set total [dict get $step_delay $buffer]
    if {$total > $limit} {
      return
    }
    set head [insert $buffer [$head getNet] $pins $x $y clk_leaf]
  }
  while {1} {
    set choice ""
    set miss [expr {abs($delay - $total)}]
    dict for {cell step} $step_delay {
      if {$cell eq "sg13g2_buf_8" || $total + $step > $limit} continue
      if {abs($delay - $total - $step) < $miss} {
        set choice $cell
        set miss [expr {abs($delay - $total - $step)}]
      }
    }
    if {$choice eq ""} break
    set head [insert $choice [$head getNet] [list $head] $x $y clk_leaf]
    set total [expr {$total + [dict get $step_delay $choice]}]
  }
}

# delay of a placed cell
proc leaves::step {cell} {
  expr {[get_property [sta_pin [output $cell]] arrival_max_rise] -
        [get_property [sta_pin [clock_input $cell]] arrival_max_rise]}
}

# delays of the chain cells placed so far, by master
proc leaves::measure_steps {} {
  variable inserted
  variable step_delay
  variable block
  set sums [dict create]
  foreach name $inserted {
    set cell [$block findInst $name]
    if {$cell eq "NULL" || ![string match clk_leaf* $name]} continue
    dict lappend sums [[$cell getMaster] getName] [step $cell]
  }
  dict for {master values} $sums {
    dict set step_delay $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# Delays the early branches under a port in rounds.  The first round builds
# only part of each chain, because the buffer that feeds a group of loads
# is slower than the library figure suggests and a chain that is too long
# cannot simply be shortened later.  Later rounds complete the chains from
# the delays measured on the cells already placed.
proc leaves::balance {port target_command} {
  variable block
  variable inserted
  variable added
  variable stats
  variable inner
  variable plan
  variable settled
  set root [[$block findBTerm $port] getNet]
  for {set round 0} {$round < 6} {incr round} {
    measure_steps
    set target [eval $target_command]
    set plan [dict create]
    visit $root $target
    set count $added
    set share [expr {$round ? 1.0 : 0.6}]
    set chains [dict create]
    dict for {pins bounds} $plan {
      lassign $bounds delay limit
      set first [llength $inserted]
      delay_chain $pins [expr {$share * $delay}] [expr {$share * $limit}]
      dict set chains $pins [lrange $inserted $first end]
    }
    if {$added == $count} break
    survey

    # A chain that pushed its latest sink past the inner band loses its
    # outer cells, and its loads are left as they are from then on.
    set undone {}
    dict for {pins cells} $chains {
      set last [tcl::mathfunc::max {*}[lmap iterm $pins {lindex [dict get $stats $iterm] 3}]]
      set excess [expr {$last - $target - $inner}]
      if {$excess <= 0} continue
      foreach name [lreverse $cells] {
        if {$excess <= 0} break
        set excess [expr {$excess - [step [$block findInst $name]]}]
        lappend undone $name
      }
      foreach iterm $pins {
        dict set settled $iterm 1
      }
    }
    if {[llength $undone]} {
      remove_buffers {*}$undone
      set inserted [lmap name $inserted {expr {$name in $undone ? [continue] : $name}}]
      incr added -[llength $undone]
      survey
    }
    for {set repair 0} {$repair < 4 && [repair_slew]} {incr repair} {
      survey
    }
    set spread [expr {$port eq "core_clk" ? $leaves::core : $leaves::ring}]
    puts [format "leaves.tcl: %s round %d, %d chains, %d cells, %d taken back, %.3f to %.3f ns" \
      $port $round [dict size $chains] [expr {$added - $count + [llength $undone]}] [llength $undone] \
      {*}[lrange $spread 2 3]]
  }
}

# balance.tcl's target: the partitions' clock pins plus the middle of the
# view's insertion delay
set leaves::inner_view [expr {($inner_min + $inner_max) / 2.0}]
proc leaves::target {} {
  expr {[mean_arrival [get_pins u_partition_*/core_clk]] + $leaves::inner_view}
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
leaves::survey
set leaves_before [list {*}$leaves::core [leaves::target] {*}$leaves::ring {*}[leaves::electrical]]

# ----------------------------------------------------------------------------
# Fanout and slew
# ----------------------------------------------------------------------------
set leaves_split 0
while {[set leaves_count [leaves::split_fanout]]} {
  incr leaves_split $leaves_count
  leaves::survey
}
set leaves_fanout $leaves::added

for {set leaves_round 0} {$leaves_round < 8 && [leaves::repair_slew]} {incr leaves_round} {
  leaves::survey
}
set leaves_slew [expr {$leaves::added - $leaves_fanout}]
puts "leaves.tcl: $leaves_split nets split by $leaves_fanout buffers, $leaves_slew slew buffers"

# ----------------------------------------------------------------------------
# Root chain
# ----------------------------------------------------------------------------
# The latest branch cannot be made earlier here, so when it lies past the
# inner band the whole tree starts earlier: cells of balance.tcl's delay
# chain are taken out, or failing that the partitions' branches are delayed.
set leaves_excess [expr {[lindex $leaves::core 3] - [leaves::target] - $leaves::inner}]
set leaves_trimmed {}
foreach leaves_name [lsort -dictionary [lmap leaves_cell [get_cells -quiet clk_delay*] {get_full_name $leaves_cell}]] {
  if {$leaves_excess <= 0} break
  lappend leaves_trimmed $leaves_name
  set leaves_excess [expr {$leaves_excess - [leaves::step [$leaves::block findInst $leaves_name]]}]
}
if {[llength $leaves_trimmed]} {
  remove_buffers {*}$leaves_trimmed
  leaves::survey
}

set leaves_late 0
while {[lindex $leaves::core 3] > [leaves::target] + $leaves::band && $leaves_late < 10} {
  incr leaves_late
  foreach leaves_pin {clk_west/A clk_east/A} {
    set leaves_iterm [sta::sta_to_db_pin [get_pins $leaves_pin]]
    leaves::insert sg13g2_buf_8 [$leaves_iterm getNet] [list $leaves_iterm] \
      {*}[leaves::location $leaves_iterm] clk_partition_late
  }
  leaves::survey
}
puts [format "leaves.tcl: %d delay chain cells taken out, %d partition delay buffers, target %.3f ns" \
  [llength $leaves_trimmed] $leaves_late [leaves::target]]

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------
set leaves_fixed $leaves::added
leaves::balance core_clk leaves::target

# The ring clock has no partition to meet, so its branches are brought up
# to its latest one.
set leaves_ring_target [expr {[lindex $leaves::ring 3] - $leaves::inner}]
leaves::balance ring_clk [list expr $leaves_ring_target]
set leaves_delay [expr {$leaves::added - $leaves_fixed}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
detailed_placement -max_displacement {800 1600}
check_placement -verbose
leaves::survey

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set leaves_after [list {*}$leaves::core [leaves::target] {*}$leaves::ring {*}[leaves::electrical]]
puts "leaves.tcl: clock tree before and after (ns, slow corner, placement parasitics)"
set leaves_rows {
  {core_clk registers       0}
  {core_clk first           2}
  {core_clk mean            1}
  {core_clk last            3}
  {core_clk target          4}
  {ring_clk registers       5}
  {ring_clk first           7}
  {ring_clk mean            6}
  {ring_clk last            8}
  {slew     {clock pins}    9}
  {slew     {tree inputs}  10}
  {slew     trunk          11}
  {fanout   {largest net}  12}
}
foreach leaves_row $leaves_rows {
  lassign $leaves_row leaves_clock leaves_what leaves_index
  set leaves_format [expr {$leaves_index in {0 5 12} ? "%d" : "%.3f"}]
  puts [format "  %-9s %-12s %8s %8s" $leaves_clock $leaves_what \
    [format $leaves_format [lindex $leaves_before $leaves_index]] \
    [format $leaves_format [lindex $leaves_after $leaves_index]]]
}
puts "leaves.tcl: $leaves::added cells added ($leaves_fanout fanout, $leaves_slew slew,\
  [expr {$leaves_fixed - $leaves_fanout - $leaves_slew}] partition delay, $leaves_delay branch delay),\
  [llength $leaves_trimmed] delay chain cells taken out"

# goals, reported rather than enforced
lassign [lrange $leaves_after 2 4] leaves_first leaves_last leaves_target
set leaves_spread [expr {max($leaves_target - $leaves_first, $leaves_last - $leaves_target)}]
puts [format "leaves.tcl: core_clk registers within %.3f ns of the target: %s" $leaves_spread \
  [expr {$leaves_spread <= $leaves::band ? "met" : "MISSED (band $leaves::band)"}]]
puts [format "leaves.tcl: ring_clk spread %.3f ns" [expr {[lindex $leaves_after 8] - [lindex $leaves_after 7]}]]
puts [format "leaves.tcl: clock pin slew %.3f ns: %s" [lindex $leaves_after 9] \
  [expr {[lindex $leaves_after 9] <= $leaves::max_slew ? "met" : "MISSED (limit $leaves::max_slew)"}]]
puts [format "leaves.tcl: clock net fanout %d: %s" [lindex $leaves_after 12] \
  [expr {[lindex $leaves_after 12] <= $leaves::max_loads ? "met" : "MISSED (limit $leaves::max_loads)"}]]
