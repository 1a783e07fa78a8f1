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
set ::SRAM_LEAF_LOADS 6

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

# Leaf nets of the tree below a clock net: nets that drive registers, found
# through the tree's buffers and inverters but not through other gates
proc leaf_nets {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      set has_register 0
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
          set has_register 1
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      if {$has_register} {
        lappend leaves $current
      }
    }
    set front $next
  }
  return $leaves
}

# Each SRAM clock pin joins the nearest leaf net of its own clock's tree that
# has room for it, so the SRAM is clocked with the registers beside it.
proc cts_after_tree {} {
  set block [ord::get_db_block]
  foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    set root [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
      if {[llength [$leaf getITerms]] > $::SRAM_LEAF_LOADS + 1} continue
      set driver [net_driver $leaf]
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $root
    }
    $iterm connect $best
    puts [format "  %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
