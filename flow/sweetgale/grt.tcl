# -----------------------------------------------------------------------------
# grt.tcl
# Chip antenna diodes at the copy units' edges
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
}
