# -----------------------------------------------------------------------------
# cts.tcl
# Chip clock tree: root gates, SRAM clock pins
# -----------------------------------------------------------------------------

# root clock gates of clk_core, and the bus path's gate behind clk_bus
set ::ROOT_GATES {
  u_core.g_copy_gate*.u_gate.u_cell
  u_core.u_gate_west.u_cell
  u_core.u_gate_east.u_cell
  u_core.u_gate_spill.u_cell
  u_core.u_gate_reorder.u_cell
  u_core.u_clkrst.u_gate_bus.u_cell
  u_core.u_gate_egress.u_cell
}
set ::SRAM_CLOCK_PINS {A_CLK B_CLK}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ---- Before the tree --------------------------------------------------------

# The root gates go together to their mean position, where the tree's trunk
# ends, so that in idle only the trunk and the ungated registers toggle.
# Each gate's enable driver is placed beside it, so the enable path does not
# lose the tree's insertion delay across the die. The SRAMs' clock pins come
# off their nets: the tree builder would give them a branch of their own,
# clocked well ahead of the registers that talk to them.
proc cts_before_tree {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    foreach pattern $::ROOT_GATES {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
      }
    }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set hub_x [expr {$sum_x / [llength $gates]}]
  set hub_y [expr {$sum_y / [llength $gates]}]
  puts [format "root gates: %d at hub (%.1f, %.1f)" [llength $gates] \
    [expr {$hub_x / 1000.0}] [expr {$hub_y / 1000.0}]]

  set index 0
  foreach gate $gates {
    set x [expr {$hub_x + ($index % 3) * [dbu 24]}]
    set y [expr {$hub_y + ($index / 3) * [dbu 7.56]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set enable [[$gate findITerm GATE] getNet]
    if {$enable ne "NULL"} {
      set driver [net_driver $enable]
      if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
        set driver_inst [$driver getInst]
        $driver_inst setLocation [expr {$x + [dbu 10]}] $y
        $driver_inst setPlacementStatus PLACED
        puts "  [$gate getName] with [$driver_inst getName]"
      }
    }
    incr index
  }

  # The tree builder moves a clock gate to the middle of its loads unless
  # the gate is fixed, so the gates are legalized here and held FIRM until
  # the tree is built.
  detailed_placement
  set ::root_gates $gates
  foreach gate $gates {
    $gate setPlacementStatus FIRM
  }

  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::SRAM_MASTER} continue
    foreach pin $::SRAM_CLOCK_PINS {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "sram clock pins: [llength $::sram_clock_pins] off the tree"
}

# ---- After the tree ---------------------------------------------------------

set ::CLOCK_BUFFER   sg13g2_buf_8
set ::CLOCK_SPAN_UM  250.0
set ::CLOCK_FANOUT   8

# Nets of the tree below a clock net, through the tree's buffers and
# inverters but never through a clock gate, each with its depth in stages
proc tree_nets {net} {
  set result {}
  set front [list $net]
  set depth 0
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      lappend result [list $current $depth]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} continue
        if {[string match *_clkbuf_* [[$iterm getInst] getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
    incr depth
  }
  return $result
}

proc register_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr count
    }
  }
  return $count
}

proc net_origin {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  lassign [$driver getAvgXY] found x y
  return [list $x $y]
}

# A chain of clock buffers from a tree net to the given pins, one buffer
# every CLOCK_SPAN_UM at most, the last beside the pins
proc clock_chain {net iterms name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::CLOCK_BUFFER]
  lassign [net_origin $net] x0 y0
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x1 [expr {$sum_x / [llength $iterms]}]
  set y1 [expr {$sum_y / [llength $iterms]}]
  set span   [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($span / double([dbu $::CLOCK_SPAN_UM]))))}]
  set from $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    set out    [odb::dbNet_create $block ${name}_${stage}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set from $out
  }
  foreach iterm $iterms {
    $iterm connect $from
  }
  return [list $stages [expr {$span / 1000.0}]]
}

# Each SRAM's clock pins hang on its own clock's tree, one stage above the
# leaf nearest to the SRAM, through a chain of buffers to the SRAM's edge.
# The SRAM is then clocked about with the registers beside it.
proc hang_srams {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    dict lappend groups [list [[$iterm getInst] getName] $net_name] $iterm
  }
  set index 0
  dict for {key iterms} $groups {
    lassign $key inst_name net_name
    set root [$block findNet $net_name]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set tree [tree_nets $root]

    set leaf_depth -1
    set leaf_distance 0
    foreach entry $tree {
      lassign $entry net depth
      if {[register_loads $net] == 0} continue
      lassign [net_origin $net] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf_depth < 0 || $distance < $leaf_distance} {
        set leaf_depth $depth
        set leaf_distance $distance
      }
    }

    set best ""
    set best_distance 0
    foreach entry $tree {
      lassign $entry net depth
      if {$depth != max(0, $leaf_depth - 1)} continue
      if {[llength [$net getITerms]] > $::CLOCK_FANOUT} continue
      lassign [net_origin $net] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $root
    }
    lassign [clock_chain $best $iterms sram_clkbuf_$index] stages span
    puts [format "  %s %s: %d pins from %s (depth %d), %d buffers over %.0f um" \
      $inst_name $net_name [llength $iterms] [$best getName] [expr {max(0, $leaf_depth - 1)}] $stages $span]
    incr index
  }
}

# A copy unit's clock pin is the only load of its clock gate, so the tree
# builder leaves the net alone. It gets a chain of buffers like an SRAM.
proc buffer_copy_clocks {} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzs_copy"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    $iterm disconnect
    lassign [clock_chain $net [list $iterm] copy_clkbuf_$index] stages span
    puts [format "  %s/clk: %d buffers over %.0f um from %s" [$inst getName] $stages $span [$net getName]]
    incr index
  }
}

proc cts_after_tree {} {
  foreach gate $::root_gates {
    $gate setPlacementStatus PLACED
  }
  hang_srams
  buffer_copy_clocks
}
