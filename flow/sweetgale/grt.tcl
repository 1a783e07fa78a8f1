# -----------------------------------------------------------------------------
# grt.tcl
# Chip diodes at copy units, Metal5 room at SRAM edges, reorder channel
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
  open_reorder_channel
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

# The channel between the reorder SRAMs' pin edge and the lowest copy unit
# carries the unit's south pins, the reorder banks' pins and the buses that
# turn up the corridors beside the copy column. With the Metal3 margin of
# the rest of the chip, global routing ended on one track too few in a few
# of its gcells (13 of overflow after 50 rounds, run chip-grt-3), so the
# channel keeps a smaller Metal3 margin.
proc open_reorder_channel {} {
  set block [ord::get_db_block]
  set x0 ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::SRAM_MASTER && [string match $::SRAM_REORDER $name]} {
      if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
      if {![info exists x1] || [$box xMax] > $x1} { set x1 [$box xMax] }
      set y0 [$box yMax]
    } elseif {[[$inst getMaster] getName] eq "lzs_copy"} {
      if {![info exists y1] || [$box yMin] < $y1} { set y1 [$box yMin] }
    }
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / 1000.0}}]
  set_global_routing_region_adjustment $box -layer Metal3 -adjustment $::GRT_REORDER_CHANNEL_METAL3
  puts "reorder channel: Metal3 adjustment $::GRT_REORDER_CHANNEL_METAL3 over $box"
}
