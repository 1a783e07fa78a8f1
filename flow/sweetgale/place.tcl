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
# region, and no always-on register is clocked across the die.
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

lassign $ROOT_REGION_SIZE region_width region_height
set copy_box [$nearest getBBox]
set region_x [expr {[$copy_box xMax] + round(($COPY_HALO + $ROOT_REGION_GAP) * $micron)}]
set region_y [expr {([$copy_box yMin] + [$copy_box yMax]) / 2 - round($region_height * $micron / 2)}]
set region [odb::dbRegion_create $block root_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_x $region_y \
  [expr {$region_x + round($region_width * $micron)}] [expr {$region_y + round($region_height * $micron)}]

# Members: every cell clocked straight from a root clock net, the drivers
# of the root gates' enables, and the gating unit's own logic.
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
# The global placer fences the cells of a group that has a region, and
# takes only a power domain's group for one.
set group [odb::dbGroup_create $region root_group]
$group setType POWER_DOMAIN
set members [lsort -unique $members]
foreach inst $members {
  $region addInst $inst
  $group addInst $inst
}
set members [llength $members]
puts [format "root region: %d cells in %.1f %.1f %.1f %.1f" $members \
  [expr {$region_x / double($micron)}] [expr {$region_y / double($micron)}] \
  [expr {$region_x / double($micron) + $region_width}] [expr {$region_y / double($micron) + $region_height}]]
if {$members < $ROOT_REGION_MIN_CELLS} {
  flow_error "root region: $members cells, fewer than $ROOT_REGION_MIN_CELLS"
}
