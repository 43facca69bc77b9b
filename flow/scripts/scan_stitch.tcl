# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Chains are cut into strips from west to east with equal flop counts.  Each
# strip is walked north on its west half and back south on its east half,
# so a chain starts and ends near the south pin row.  Flip-flops on the ring
# clock close the last chain behind a lockup latch.  A chain never ends on a
# synchronizer's first stage, whose output is the one that may go
# metastable.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# clock port that reaches a clock pin, through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# net of a port, created if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# removes cells that drive nothing any more, such as the tie behind test_so
proc remove_unloaded {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_unloaded $block $input
      }
    }
  }
}

# joins the scan output of a chain to its port, keeping the port buffer
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set driver "NULL"
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    remove_unloaded $block $tie
  } else {
    # a port buffer of its own, since the chain's last register also feeds
    # logic and a port must not meet logic unbuffered
    $bterm disconnect
    if {$old ne "NULL"} {
      remove_unloaded $block $old
    }
    set tag [string map {[ _ ] {}} $name]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_output_$tag]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [ord::microns_to_dbu 12.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block scan_output_net_$tag]
    [$buffer findITerm X] connect $port_net
    $bterm connect $port_net
  }
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq "ring_clk"} {
    lappend ring_flops [list $x $y $inst]
  } elseif {$source eq "core_clk"} {
    lappend core_flops [list $x $y $inst]
  } else {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$source'"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# moves the last register that is no synchronizer first stage to the end
proc end_on_safe_flop {order} {
  if {![llength $order]} {
    return {}
  }
  for {set k [expr {[llength $order] - 1}]} {$k > 0} {incr k -1} {
    if {![string match *first_stage* [[lindex $order $k] getName]]} break
  }
  return [concat [lreplace $order $k $k] [list [lindex $order $k]]]
}

set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $core_flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set north [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend orders [end_on_safe_flop [lmap flop [concat $north $south] {lindex $flop 2}]]
}
set ring_order [end_on_safe_flop [lmap flop [lsort -integer -index 1 $ring_flops] {lindex $flop 2}]]

# Hardened blocks bring chains of their own, already fed from test_si in the
# RTL.  Chain k then starts at the scan output k of the blocks taken in name
# order.
set scan_blocks {}
if {[info exists ::env(SCAN_BLOCK)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_BLOCK)} {
      lappend scan_blocks [list [$inst getName] $inst]
    }
  }
  set scan_blocks [lmap entry [lsort -index 0 $scan_blocks] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  if {[llength $scan_blocks]} {
    # head: the block's scan output, which the RTL leaves open
    set per_block [expr {$chains / [llength $scan_blocks]}]
    set head_inst [lindex $scan_blocks [expr {$chain / $per_block}]]
    set head [$head_inst findITerm "test_so\[[expr {$chain % $per_block}]\]"]
    set previous [$head getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_block_out_$chain"]
      $head connect $previous
    }
  } else {
    # head: a port buffer, since test_si drove nothing when ports were buffered
    set pin_box [[lindex [[$block findBTerm "test_si\[$chain\]"] getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_input_$chain]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [ord::microns_to_dbu 12.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [port_net $block "test_si\[$chain\]"]
    set previous [odb::dbNet_create $block scan_input_net_$chain]
    [$buffer findITerm X] connect $previous
  }

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set length [llength $order]

  # ring registers close the last chain behind a lockup latch on core_clk
  if {$chain == $chains - 1 && [llength $ring_order]} {
    set tail  [lindex $order end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_latch]
    $latch setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
    set tie_net [odb::dbNet_create $block scan_lockup_reset]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
    $tie setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
    $tie setPlacementStatus PLACED
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    foreach inst $ring_order {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    incr length [llength $ring_order]
  }

  drive_port $block "test_so\[$chain\]" $previous
  lappend lengths $length
}

global_connect
puts "scan_stitch.tcl: $chains chains of [join $lengths {, }] flip-flops"
