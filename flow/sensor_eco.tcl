# -----------------------------------------------------------------------------
# sensor_eco.tcl
# Sensor supplies onto the analog pads' core-side port
# -----------------------------------------------------------------------------

source flow/common.tcl

read_corners slow
read_db $::env(ECO_START)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set metal [$tech findLayer Metal2]

# signal nets without wires, to show at the end that the ECO left none
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return [lsort $names]
}
set unrouted_before [unrouted_nets $block]

# every cell's master and place, to show at the end that none changed
set cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# ---- Settings ---------------------------------------------------------------

# The band strap starts this far above the pad row, clear of the padres
# stub that ends at the pad's top edge beside the port.
set ECO_PAD_CLEARANCE 1.0

# Other nets keep the kit's wide-metal spacing from the straps (Metal2 at
# 10 um and wider, parallel run of 10 um and more).
set ECO_WIDE_SPACING  0.6

# Metal2 wider than 30 um needs slits (Slt.c.M2), so the band is drawn as
# strips of at most this width, apart by more than the wide-metal spacing,
# and joined at both ends by the riser from the port and the corridor.
set ECO_STRIP_WIDTH   25.0
set ECO_STRIP_GAP     1.2

# ---- Shapes -----------------------------------------------------------------

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# boxes of an instance pin on one layer in die coordinates, in um
proc pin_boxes {iterm layer} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    flow_error "[$inst getName] is turned $orient"
  }
  lassign [$inst getLocation] origin_x origin_y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [um [expr {$origin_x + $x0}]] [um [expr {$origin_y + $y0}]] \
                          [um [expr {$origin_x + $x1}]] [um [expr {$origin_y + $y1}]]]
    }
  }
  return $boxes
}

proc overlaps {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

# ---- Sensor and ring --------------------------------------------------------

set sensor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lzs_sensor"} {
    lappend sensor $inst
  }
}
if {[llength $sensor] != 1} {
  flow_error "expected one lzs_sensor, found [llength $sensor]"
}
set sensor_y0 [um [[$sensor getBBox] yMin]]
set ring_y0   [expr {$sensor_y0 - $SENSOR_RING}]

# ---- Straps -----------------------------------------------------------------

# Each rail rises from the port through the band between pads and core at
# the port's width, runs across the band in strips that fill its height,
# and climbs the ring's corridor at the sensor pin's own width. A strap stays in its pad's and pin's span,
# so the two rails never meet.
set straps {}
foreach {pin port old type} $SENSOR_SUPPLIES {
  set pad {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [$inst findITerm padres] eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $port} {
      lappend pad $inst
    }
  }
  if {[llength $pad] != 1} {
    flow_error "expected one analog pad on port $port, found [llength $pad]"
  }
  set pad_term    [$pad findITerm pad]
  set sensor_term [$sensor findITerm $pin]
  set net         [$pad_term getNet]

  # the pad pin's port on the core side is the one at the cell's top edge
  set pad_top [um [[$pad getBBox] yMax]]
  set ports {}
  foreach box [pin_boxes $pad_term Metal2] {
    if {abs([lindex $box 3] - $pad_top) < 0.01} {
      lappend ports $box
    }
  }
  if {[llength $ports] != 1} {
    flow_error "$port: expected one core-side Metal2 port on [$pad getName], found [llength $ports]"
  }
  lassign [lindex $ports 0] port_x0 port_y0 port_x1 port_y1
  lassign [lindex [pin_boxes $sensor_term Metal2] 0] pin_x0 pin_y0 pin_x1 pin_y1

  set old_net [$sensor_term getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old} {
    flow_error "$pin of the sensor is not on $old"
  }
  set joined {}
  foreach iterm [$old_net getITerms] {
    lappend joined "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "eco: $old joined [join [lsort $joined] {, }], removed"
  odb::dbNet_destroy $old_net

  # The net becomes a supply net for the sensor's pin, while its port keeps
  # signal use, so that the netlist without supply pins keeps the port and
  # the pad's pad pin, as the RTL has them.
  $sensor_term connect $net
  $net setSpecial
  $net setSigType $type

  set band_y0 [expr {$port_y1 + $ECO_PAD_CLEARANCE}]
  set strips  [expr {int(ceil(($ring_y0 - $band_y0 + $ECO_STRIP_GAP) / ($ECO_STRIP_WIDTH + $ECO_STRIP_GAP)))}]
  set strip   [expr {($ring_y0 - $band_y0 - ($strips - 1) * $ECO_STRIP_GAP) / $strips}]
  set boxes [list \
    [list $port_x0 $port_y0 $port_x1 $ring_y0] \
    [list $pin_x0 $band_y0 $pin_x1 $pin_y1]]
  for {set index 0} {$index < $strips} {incr index} {
    set y0 [expr {$band_y0 + $index * ($strip + $ECO_STRIP_GAP)}]
    set y1 [expr {$index == $strips - 1 ? $ring_y0 : $y0 + $strip}]
    lappend boxes [list [expr {min($port_x0, $pin_x0)}] $y0 [expr {max($port_x1, $pin_x1)}] $y1]
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $wire $metal [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
    lappend straps [list $net $box]
  }
  puts [format "eco: %s on %s from %s port %.3f %.3f %.3f %.3f to pin %.3f %.3f %.3f %.3f" \
    $pin $port [$pad getName] $port_x0 $port_y0 $port_x1 $port_y1 $pin_x0 $pin_y0 $pin_x1 $pin_y1]
  foreach box $boxes {
    puts [format "eco: %s strap Metal2 %.3f %.3f %.3f %.3f" $port {*}$box]
  }
}

# ---- Crossings --------------------------------------------------------------

# A supply wire in a strap's way is a short that no reroute mends. A signal
# net there loses its wires, and only those nets are routed again.
proc on_metal2 {item} {
  if {[$item isVia]} {
    set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getBlockVia]}]
    return [expr {"Metal2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
  }
  return [expr {[[$item getTechLayer] getName] eq "Metal2"}]
}

proc in_the_way {item net} {
  global straps ECO_WIDE_SPACING
  set box [list [um [$item xMin]] [um [$item yMin]] [um [$item xMax]] [um [$item yMax]]]
  foreach strap $straps {
    lassign $strap strap_net strap_box
    if {$net ne $strap_net && [overlaps $box $strap_box $ECO_WIDE_SPACING]} {
      return 1
    }
  }
  return 0
}

set shorts {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach item [$swire getWires] {
      if {[on_metal2 $item] && [in_the_way $item $net]} {
        lappend shorts "[$net getName] ([um [$item xMin]] [um [$item yMin]])"
      }
    }
  }
}
if {[llength $shorts] > 0} {
  flow_error "supply wires in the straps' way: [join $shorts {, }]"
}

set crossed {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {!$hit && [$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$item getTechLayer] getName]]
      }
      if {"Metal2" in $layers && [in_the_way $item $net]} {
        set hit 1
      }
    }
  }
  if {$hit} {
    lappend crossed $net
  }
}
puts "eco: [llength $crossed] signal nets in the straps' way"
foreach net $crossed {
  puts "eco: routed again [$net getName]"
}

# ---- Routing ----------------------------------------------------------------

# Metal only: the crossed nets lose their wires and the router lays them
# again around the straps. Antenna repair would add diodes, so it is not run
# here, and check_antennas below must find nothing.
if {[llength $crossed] > 0} {
  set_global_routing_layers
  global_route -start_incremental
  foreach net $crossed {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $REPORT_DIR/sensor_eco_congestion.rpt
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  detailed_route -droute_end_iter $DRT_END_ITERATION -output_drc $REPORT_DIR/sensor_eco_drc.rpt -verbose 1
  if {[drt::detailed_route_num_drvs] > 0} {
    flow_error "[drt::detailed_route_num_drvs] router violations after the reroute"
  }
}

# ---- Checks -----------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
  set key [$inst getName]
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {![dict exists $cells $key]} {
    lappend moved "$key added"
  } elseif {[dict get $cells $key] ne $now} {
    lappend moved "$key [dict get $cells $key] -> $now"
  }
  dict unset cells $key
}
foreach key [dict keys $cells] {
  lappend moved "$key removed"
}
if {[llength $moved] > 0} {
  flow_error "cells changed: [join [lrange $moved 0 9] {, }]"
}

check_placement -verbose
check_supply_pins

# CI runs the stage on the placed chip (ECO_UNROUTED=1), which has no
# routes for these checks to judge.
file mkdir $REPORT_DIR
if {[info exists ::env(ECO_UNROUTED)] && $::env(ECO_UNROUTED)} {
  set antennas "not checked, unrouted start"
  set routed   "not checked, unrouted start"
} else {
  set antennas [check_antennas -report_file $REPORT_DIR/sensor_eco_antennas.rpt]
  set lost {}
  foreach name [unrouted_nets $block] {
    if {$name ni $unrouted_before} {
      lappend lost $name
    }
  }
  set routed "[llength $lost] nets lost their wires, [llength $unrouted_before] were without wires at the start"
  if {[llength $lost] > 0 || $antennas > 0} {
    flow_error "after the reroute: $routed ([join [lrange $lost 0 9] {, }]), $antennas antenna violations"
  }
}
write_report $REPORT_DIR/sensor_eco.rpt {
  puts "cells added, removed, moved or resized: 0"
  puts "signal nets routed again: [llength $crossed]"
  puts "antenna violations: $antennas"
  puts "signal nets without wires: $routed"
}

write_stage $FLOW_DIR/5_5_fix.odb
