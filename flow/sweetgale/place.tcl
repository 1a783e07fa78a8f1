# -----------------------------------------------------------------------------
# place.tcl
# Chip settings ahead of global placement
# -----------------------------------------------------------------------------

# The resizer would take input pads for buffers.
set_dont_use {sg13g2_IOPad*}

# Synthesis leaves one tie cell for all the constant pins of the chip, such
# as the SRAMs' parked BIST pins and the resets of unreset flops. Each pin
# gets a tie of its own, placed beside it, before the net spans the die.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [get_lib_cells [lindex [split $tie /] 0]] 0]
  repair_tie_fanout -separation 5 [get_name [get_property $cell library]]/$tie
}

# ---- Root region ------------------------------------------------------------

# The clock root stands east of the copy unit nearest the core's centre, and
# the root gates, their enable registers and the always-on registers are
# fenced into a region there. In idle the clk_core trunk then ends at the
# region, and no always-on register is clocked across the die. The global
# placer diverges on a fenced group of this size (GPL-0304), so the members
# are moved in after it and the detailed placer legalizes them inside the
# fence, and every other cell outside it.
proc place_after_global {} {
  place_read_registers
  place_root_region
}

proc place_root_region {} {
  global ROOT_REGION_SIZE ROOT_REGION_GAP ROOT_CLOCK_PINS ROOT_REGION_CELLS ROOT_REGION_MIN_CELLS COPY_HALO
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set nearest ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzs_copy"} continue
    set box [$inst getBBox]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$nearest eq "" || $offset < $nearest_offset} {
      set nearest $inst
      set nearest_offset $offset
    }
  }
  if {$nearest eq ""} {
    flow_error "no copy unit to set the root region against"
  }

  lassign $ROOT_REGION_SIZE width height
  set copy_box [$nearest getBBox]
  set x0 [expr {[$copy_box xMax] + round(($COPY_HALO + $ROOT_REGION_GAP) * $micron)}]
  set y0 [expr {([$copy_box yMin] + [$copy_box yMax]) / 2 - round($height * $micron / 2)}]
  set x1 [expr {$x0 + round($width * $micron)}]
  set y1 [expr {$y0 + round($height * $micron)}]
  set region [odb::dbRegion_create $block root_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region root_group]

  # every cell clocked straight from a root clock net, the drivers of the
  # root gates' enables, and the gating unit's own logic
  set members {}
  foreach pin $ROOT_CLOCK_PINS {
    lassign [split $pin /] inst_name term_name
    set driver [$block findInst $inst_name]
    if {$driver eq "NULL" || [set net [[$driver findITerm $term_name] getNet]] eq "NULL"} {
      flow_error "root region: no clock net on $pin"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver || [[$inst getMaster] isBlock]} continue
      lappend members $inst
      set gate [$inst findITerm GATE]
      if {$gate ne "NULL" && [set enable [$gate getNet]] ne "NULL"} {
        foreach load [$enable getITerms] {
          if {[$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend members [$load getInst]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach pattern $ROOT_REGION_CELLS {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
      }
    }
  }
  set members [lsort -unique $members]
  if {[llength $members] < $ROOT_REGION_MIN_CELLS} {
    flow_error "root region: [llength $members] cells, fewer than $ROOT_REGION_MIN_CELLS"
  }

  # members in a grid over the region, in name order, for the legalizer
  set columns [expr {int(ceil(sqrt([llength $members] * double($width) / $height)))}]
  set rows    [expr {int(ceil([llength $members] / double($columns)))}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    $region addInst $inst
    $group addInst $inst
    set x [expr {$x0 + ($index % $columns) * ($x1 - $x0) / $columns}]
    set y [expr {$y0 + ($index / $columns) * ($y1 - $y0) / $rows}]
    $inst setLocation $x $y
    incr index
  }
  puts [format "root region: %d cells in %.1f %.1f %.1f %.1f" [llength $members] \
    [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}] \
    [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}]]
}

# ---- SRAM read registers ----------------------------------------------------

# The slot SRAMs' clock to output is 7.06 ns at slow of the 8.68 ns period,
# so a read register gets about 0.8 ns for wire and skew. Each register that
# takes an SRAM output straight into its D pin is moved beside that pin,
# outside the SRAM's halo, before the legalizer and the repair see the nets.
proc place_read_registers {} {
  global SRAM_MASTER SRAM_HALO
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set offset [expr {round(($SRAM_HALO + 4.0) * $micron)}]
  set moved 0
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $SRAM_MASTER} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
      if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set y [expr {[$box yMin] - $offset}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $sram || ![[$inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} continue
        $inst setLocation $pin_x $y
        incr moved
      }
    }
  }
  puts "sram read registers: $moved moved beside their SRAM pins"
}
