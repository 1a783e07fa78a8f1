# -----------------------------------------------------------------------------
# macros.tcl
# SRAMs, copy units and sensor placed from the data flow
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site    [[lindex [$block getRows] 0] getSite]
set site_w  [expr {double([$site getWidth]) / $dbu}]
set row_h   [expr {double([$site getHeight]) / $dbu}]

# Lower left corner of a block at x, y in um after turning it, kept inside
# the core and snapped down to the site columns and the rows.
proc place_block {inst x y orient} {
  global dbu core_x0 core_y0 core_x1 core_y1 site_w row_h
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$core_x0 + $site_w * floor((min($x, $core_x1 - $width) - $core_x0) / $site_w + 1e-6)}]
  set y [expr {$core_y0 + $row_h * floor((min($y, $core_y1 - $height) - $core_y0) / $row_h + 1e-6)}]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc um_box {box} {
  global dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# ---- Roles ------------------------------------------------------------------

set ingress {}
set reorder {}
set slots   {}
foreach inst [instances_of $SRAM_MASTER] {
  if {[string match $SRAM_INGRESS [$inst getName]]} {
    lappend ingress $inst
  } elseif {[string match $SRAM_REORDER [$inst getName]]} {
    lappend reorder $inst
  } else {
    lappend slots $inst
  }
}
set copies  [instances_of lzs_copy]
set sensors [instances_of lzs_sensor]
if {[llength $ingress] != 1 || [llength $reorder] != 3 || [llength $slots] != 8 ||
    [llength $copies] < 1 || [llength $sensors] != 1} {
  flow_error "expected 1 ingress, 3 reorder and 8 slot SRAMs, copy units and 1 sensor,\
    found [llength $ingress], [llength $reorder], [llength $slots], [llength $copies] and [llength $sensors]"
}

set sram_master [[ord::get_db] findMaster $SRAM_MASTER]
set sram_w [expr {double([$sram_master getWidth]) / $dbu}]
set sram_h [expr {double([$sram_master getHeight]) / $dbu}]

# ---- Sensor -----------------------------------------------------------------

# Southeast corner, one ring width inside the core, so that the ring stays
# clear of the supply ring around the core. Of the unturned orientations
# the one is taken that puts the analog (inout) pins nearest the south
# edge and the digital pins nearest the west edge.
set sensor [lindex $sensors 0]
set sensor_w [expr {double([[$sensor getMaster] getWidth]) / $dbu}]

set best_orient ""
set best_score  ""
foreach orient {R0 MX MY R180} {
  place_block $sensor $core_x0 $core_y0 $orient
  set score 0.0
  foreach iterm [$sensor getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [um_box [$iterm getBBox]] x0 y0 x1 y1
    if {[[$iterm getMTerm] getIoType] eq "INOUT"} {
      set score [expr {$score + $y0 - $core_y0}]
    } else {
      set score [expr {$score + $x0 - $core_x0}]
    }
  }
  if {$best_score eq "" || $score < $best_score} {
    set best_score  $score
    set best_orient $orient
  }
}
place_block $sensor [expr {$core_x1 - $SENSOR_RING - $sensor_w}] \
  [expr {$core_y0 + $row_h * ceil($SENSOR_RING / $row_h)}] $best_orient
lassign [um_box [$sensor getBBox]] sensor_x0 sensor_y0 sensor_x1 sensor_y1
set keepout [list [expr {$sensor_x0 - $SENSOR_RING}] [expr {$sensor_y0 - $SENSOR_RING}] \
                  [expr {$sensor_x1 + $SENSOR_RING}] [expr {$sensor_y1 + $SENSOR_RING}]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# ---- West column ------------------------------------------------------------

# Ingress buffer in the northwest corner with its pins down over the
# ingress channel. Below it two slot pairs, each an SRAM with its pins down
# (R0) over a mirrored one with its pins up (MX), the shared channel
# between them open to the centre column.
set top    $core_y1
set pair_h [expr {2 * $sram_h + $SLOT_CHANNEL}]
place_block [lindex $ingress 0] $core_x0 [expr {$top - $sram_h}] R0
set top [expr {$top - $sram_h - $INGRESS_CHANNEL}]
foreach {upper lower} [lrange $slots 0 3] {
  place_block $upper $core_x0 [expr {$top - $sram_h}] R0
  place_block $lower $core_x0 [expr {$top - $pair_h}] MX
  set top [expr {$top - $pair_h - $SLOT_PAIR_GAP}]
}
set column_bottom [expr {$top + $SLOT_PAIR_GAP}]

# ---- East column ------------------------------------------------------------

# Slots 4 to 7 in two pairs level with the west ones, mirrored so their
# channels open west; the northeast corner above them keeps the history
# bus registers.
set east_x [expr {$core_x1 - $sram_w}]
set top    [expr {$core_y1 - $sram_h - $INGRESS_CHANNEL}]
foreach {upper lower} [lrange $slots 4 7] {
  place_block $upper $east_x [expr {$top - $sram_h}] MY
  place_block $lower $east_x [expr {$top - $pair_h}] R180
  set top [expr {$top - $pair_h - $SLOT_PAIR_GAP}]
}

# ---- South row --------------------------------------------------------------

# Reorder SRAMs with their pins up, over a strip for the egress pad wiring,
# ending short of the sensor ring so that its digital pins have a way out.
set row_y [expr {$core_y0 + $EGRESS_STRIP}]
set step  [expr {$site_w * ceil($sram_w / $site_w) + $REORDER_GAP}]
set x [expr {$keep_x0 - $REORDER_TO_SENSOR - 2 * $step - $sram_w}]
foreach inst $reorder {
  place_block $inst $x $row_y MX
  set x [expr {$x + $step}]
}
set channel [expr {$column_bottom - $row_y - $sram_h}]
if {$channel < $REORDER_CHANNEL} {
  flow_error "reorder pin channel of [format %.1f $channel] um, below $REORDER_CHANNEL um"
}

# ---- Copy units -------------------------------------------------------------

# One column centred between the slot columns, from the reorder channel up
# to the north strip, with a channel between neighbours. From the top the
# units alternate pins down (R0) and pins up (MX), so that each pair faces
# one channel with its pins, where the crossbar clients and the dispatch
# registers sit; an odd unit at the bottom faces the reorder channel with
# its pins. Metal5 runs across the units, so the vertical buses pass them
# in the two corridors beside the column.
set copy_master [[lindex $copies 0] getMaster]
set copy_w   [expr {double([$copy_master getWidth]) / $dbu}]
set copy_h   [expr {double([$copy_master getHeight]) / $dbu}]
set count    [llength $copies]
set column_x [expr {($core_x0 + $sram_w + $east_x - $copy_w) / 2}]
set low      [expr {$row_y + $sram_h + $REORDER_CHANNEL}]
set high     [expr {$core_y1 - $NORTH_STRIP}]
set stack_h  [expr {$count * $copy_h + ($count - 1) * $COPY_CHANNEL}]
if {$stack_h > $high - $low} {
  flow_error "copy unit column of [format %.1f $stack_h] um, over the [format %.1f [expr {$high - $low}]] um free"
}
set y [expr {($low + $high + $stack_h) / 2 - $copy_h}]
set position 0
foreach inst $copies {
  place_block $inst $column_x $y [expr {$position % 2 == 0 ? "R0" : "MX"}]
  set y [expr {$y - $copy_h - $COPY_CHANNEL}]
  incr position
}

set macros [concat $ingress $slots $reorder $copies]
foreach inst [concat $macros $sensor] {
  puts [format "macro: %-56s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] {*}[lrange [um_box [$inst getBBox]] 0 1]]
}

# ---- Halos ------------------------------------------------------------------

proc blockage {box} {
  global dbu
  lassign $box x0 y0 x1 y1
  return [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

proc grown {box margin} {
  global core_x0 core_y0 core_x1 core_y1
  lassign $box x0 y0 x1 y1
  return [list [expr {max($core_x0, $x0 - $margin)}] [expr {max($core_y0, $y0 - $margin)}] \
               [expr {min($core_x1, $x1 + $margin)}] [expr {min($core_y1, $y1 + $margin)}]]
}

foreach inst [concat $ingress $slots $reorder] {
  blockage [grown [um_box [$inst getBBox]] $SRAM_HALO]
}
foreach inst $copies {
  blockage [grown [um_box [$inst getBBox]] $COPY_HALO]
}

# ---- Soft blockages ---------------------------------------------------------

# Gaps narrower than SOFT_GAP between two macros, or between a macro and
# the core edge, keep cells out during global placement; the pin channels
# are wider and stay open.
set boxes {}
foreach inst $macros {
  lappend boxes [um_box [$inst getBBox]]
}
set edges [list \
  [list [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1] \
  [list $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1] \
  [list $core_x0 [expr {$core_y0 - 1}] $core_x1 $core_y0] \
  [list $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1}]]]
set soft 0
foreach a $boxes {
  foreach b [concat $boxes $edges] {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set box {}
    if {$bx0 - $ax1 > 0 && $bx0 - $ax1 < $SOFT_GAP && min($ay1, $by1) > max($ay0, $by0)} {
      set box [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } elseif {$by0 - $ay1 > 0 && $by0 - $ay1 < $SOFT_GAP && min($ax1, $bx1) > max($ax0, $bx0)} {
      set box [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    } elseif {$ax0 - $bx1 > 0 && $ax0 - $bx1 < $SOFT_GAP && $b in $edges && min($ay1, $by1) > max($ay0, $by0)} {
      set box [list $bx1 [expr {max($ay0, $by0)}] $ax0 [expr {min($ay1, $by1)}]]
    } elseif {$ay0 - $by1 > 0 && $ay0 - $by1 < $SOFT_GAP && $b in $edges && min($ax1, $bx1) > max($ax0, $bx0)} {
      set box [list [expr {max($ax0, $bx0)}] $by1 [expr {min($ax1, $bx1)}] $ay0]
    }
    if {$box ne {}} {
      [blockage $box] setSoft
      incr soft
    }
  }
}
puts "blockages: $soft soft in the gaps between macros"

# The channels between copy units face the 222 pins on each unit's south
# edge. With the scheduler placed there, global routing overflowed in them,
# so they are kept free of logic; repair and hold cells still go beside the
# pins.
set copy_boxes [lsort -real -index 1 [lmap inst $copies {um_box [$inst getBBox]}]]
for {set index 1} {$index < [llength $copy_boxes]} {incr index} {
  lassign [lindex $copy_boxes [expr {$index - 1}]] ax0 ay0 ax1 ay1
  lassign [lindex $copy_boxes $index] bx0 by0 bx1 by1
  [blockage [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]] setSoft
}
puts "blockages: [expr {[llength $copy_boxes] - 1}] soft between the copy units"

# ---- Sensor keep-out --------------------------------------------------------

# No cells in the sensor's ring. Its rows go too, so that no supply rail
# follows them in; the keep-out reaches the core's east edge, so each row
# that meets it keeps only its west part.
blockage $keepout
foreach row [$block getRows] {
  lassign [um_box [$row getBBox]] x0 y0 x1 y1
  if {$y1 <= $keep_y0 || $y0 >= $keep_y1 || $x1 <= $keep_x0} continue
  set site  [$row getSite]
  set sites [expr {int(floor(($keep_x0 - $x0) * $dbu / [$site getWidth]))}]
  set name   [$row getName]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Every layer is blocked over the sensor and its ring. On a pin's own
# layer the ring keeps a corridor from its outer edge to the pins of each
# side, so that only the sensor's own wires reach it, and the body is left
# to the sensor's obstructions.
proc obstruct {layer box} {
  global dbu
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} return
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# what is left of low..high once the cuts are taken out
proc interval_rest {low high cuts} {
  set rest {}
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_low > $low} {
      lappend rest [list $low [expr {min($cut_low, $high)}]]
    }
    set low [expr {max($low, $cut_high)}]
  }
  if {$low < $high} {
    lappend rest [list $low $high]
  }
  return $rest
}

set corridors {}
foreach iterm [$sensor getITerms] {
  set mterm  [$iterm getMTerm]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lassign [um_box [$iterm getBBox]] x0 y0 x1 y1
  foreach layer [lsort -unique $layers] {
    if {abs($x0 - $sensor_x0) < 1.0} {
      dict lappend corridors $layer,west [list [expr {$y0 - 1}] [expr {$y1 + 1}]]
    } elseif {abs($y0 - $sensor_y0) < 1.0} {
      dict lappend corridors $layer,south [list [expr {$x0 - 1}] [expr {$x1 + 1}]]
    } else {
      flow_error "sensor pin [$mterm getName] is on neither the west nor the south edge"
    }
  }
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set west  [expr {[dict exists $corridors $layer,west]  ? [dict get $corridors $layer,west]  : {}}]
  set south [expr {[dict exists $corridors $layer,south] ? [dict get $corridors $layer,south] : {}}]
  obstruct $layer [list $keep_x0 $sensor_y1 $keep_x1 $keep_y1]
  obstruct $layer [list $sensor_x1 $keep_y0 $keep_x1 $sensor_y1]
  foreach span [interval_rest $keep_y0 $sensor_y1 $west] {
    obstruct $layer [list $keep_x0 [lindex $span 0] $sensor_x0 [lindex $span 1]]
  }
  foreach span [interval_rest $sensor_x0 $sensor_x1 $south] {
    obstruct $layer [list [lindex $span 0] $keep_y0 [lindex $span 1] $sensor_y0]
  }
  if {$west eq {} && $south eq {}} {
    obstruct $layer [list $sensor_x0 $sensor_y0 $sensor_x1 $sensor_y1]
  }
}
puts [format "sensor: %s %s at %.2f %.2f, keep-out %.2f %.2f %.2f %.2f" \
  [$sensor getName] $best_orient $sensor_x0 $sensor_y0 {*}$keepout]

# ---- Sensor supplies --------------------------------------------------------

# AVDD and AVSS are nets of their own, from the padres pin of their analog
# pad to the sensor's supply pin. The router leaves supply nets alone, so
# they are drawn here on Metal2: up from the pad at the pin's own width,
# across in the band between pads and core, and up through the ring's
# corridor into the pin.
proc sensor_supply {pin port name type} {
  global dbu sensor core_y0
  set block [ord::get_db_block]
  set pad {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm padres]
    if {$iterm ne "NULL" && [[[$inst findITerm pad] getNet] getName] eq $port} {
      set pad $inst
    }
  }
  if {$pad eq {}} {
    flow_error "no pad for the sensor's $pin on port $port"
  }
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set sensor_term [$sensor findITerm $pin]
  set pad_term    [$pad findITerm padres]
  $sensor_term connect $net
  $pad_term connect $net

  lassign [um_box [$pad_term getBBox]] pad_x0 pad_y0 pad_x1 pad_y1
  lassign [um_box [$sensor_term getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
  set turn    [expr {$pad_y1 + ($core_y0 - $pad_y1) * ($type eq "POWER" ? 0.33 : 0.67)}]
  set pin_mid [expr {($pin_x0 + $pin_x1) / 2}]
  set pad_mid [expr {($pad_x0 + $pad_x1) / 2}]
  set width   0.5
  set layer   [[ord::get_db_tech] findLayer Metal2]
  set wire    [odb::dbSWire_create $net ROUTED]
  foreach box [list \
      [list $pad_x0 $pad_y1 $pad_x1 [expr {$turn + $width / 2}]] \
      [list [expr {min($pad_mid, $pin_mid) - $width / 2}] [expr {$turn - $width / 2}] \
            [expr {max($pad_mid, $pin_mid) + $width / 2}] [expr {$turn + $width / 2}]] \
      [list [expr {$pin_mid - $width / 2}] [expr {$turn - $width / 2}] [expr {$pin_mid + $width / 2}] $pin_y1]] {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $wire $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] IOWIRE
  }
  puts "sensor: $pin on $name from [$pad getName]"
}
foreach {pin port name type} $SENSOR_SUPPLIES {
  sensor_supply $pin $port $name $type
}

# ---- Copy unit routing ------------------------------------------------------

# A copy unit routes its own signals on Metal1 to Metal4, which its
# abstract view does not show before the unit is routed, so the chip keeps
# off those layers over it, save a strip along the pin edge.
foreach inst $copies {
  lassign [um_box [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] in {R0 MY}} {
    set y0 [expr {$y0 + 2.0}]
  } else {
    set y1 [expr {$y1 - 2.0}]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    obstruct $layer [list $x0 $y0 $x1 $y1]
  }
}

# The chip's TopMetal1 stripes stay off the copy units, whose own TopMetal1
# supply pins are reached from TopMetal2 alone; the pins stay open.
foreach inst $copies {
  lassign [um_box [$inst getBBox]] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        set low  [expr {double([$shape xMin]) / $dbu}]
        set high [expr {double([$shape xMax]) / $dbu}]
        if {[$inst getOrient] in {MY R180}} {
          lappend pins [list [expr {$x1 - $high - 1.0}] [expr {$x1 - $low + 1.0}]]
        } else {
          lappend pins [list [expr {$x0 + $low - 1.0}] [expr {$x0 + $high + 1.0}]]
        }
      }
    }
  }
  foreach span [interval_rest [expr {$x0 - $COPY_HALO}] [expr {$x1 + $COPY_HALO}] $pins] {
    obstruct TopMetal1 [list [lindex $span 0] [expr {$y0 - $COPY_HALO}] [lindex $span 1] [expr {$y1 + $COPY_HALO}]]
  }
}
