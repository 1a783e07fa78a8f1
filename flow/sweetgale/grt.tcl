# -----------------------------------------------------------------------------
# grt.tcl
# Chip diodes at copy units, Metal5 room at SRAM edges
# -----------------------------------------------------------------------------

# The copy unit's abstract has no antenna values, so a wire into one of its
# inputs, or from one of its outputs to a gate, can break the ratio in the
# GDS while check_antennas passes. Each such pin gets a diode beside it
# before routing.
proc add_diode {net x y name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::ANTENNA_DIODE]
  set diode  [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc grt_before_route {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzs_copy"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        add_diode $net $x $y copy_diode_$count
        incr count
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst || [$load isOutputSignal]} continue
          lassign [$load getAvgXY] found x y
          add_diode $net $x $y copy_diode_$count
          incr count
        }
      }
    }
  }
  puts "copy unit pins: $count diodes"
  detailed_placement
  global_connect
  reserve_sram_edges
}

# The detailed router left Metal5 shorts between slot SRAM data nets in the
# 20 um band between an SRAM's last grid stripe and its pin edge, where the
# nets from some 200 pins climb and turn over the macro (runs chip-grt-1 and
# chip-route-2). The global router gets half of Metal5 there.
proc reserve_sram_edges {} {
  set block [ord::get_db_block]
  set band  20.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::SRAM_MASTER} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]
    if {[$inst getOrient] in {MX R180}} {
      set y0 [expr {$y1 - $band}]
    } else {
      set y1 [expr {$y0 + $band}]
    }
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer Metal5 -adjustment 0.5
  }
}
