# -----------------------------------------------------------------------------
# fix_route.tcl
# Placement and routing of the fix stage's new cells
# -----------------------------------------------------------------------------

# ---- Placement --------------------------------------------------------------

# Only the new cells move: the rest are locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- Routing ----------------------------------------------------------------

# Every net on a new cell loses its wires.
set nets $unrouted
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $nets} continue
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "fix: [llength $nets] nets routed again"

set allow [expr {[info exists ::GRT_ALLOW_CONGESTION] && $::GRT_ALLOW_CONGESTION ? "-allow_congestion" : ""}]
global_route -end_incremental {*}$allow -congestion_report_file $REPORT_DIR/${tag}_congestion.rpt

# A net still without guides gets one box around its pins, a routing cell
# wider on each side, on every signal layer, as in the eco stage.
set tech  [ord::get_db_tech]
set low   [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set high  [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set guided 0
foreach net $nets {
  if {[llength [$net getGuides]] > 0} continue
  set box [$net getTermBBox]
  set margin 7200
  set rect [odb::Rect]
  $rect init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  incr guided
}
puts "fix: $guided nets given guides around their pins"


# A net that the global router routes with -allow_congestion gets guides
# with the congested mark, which the detailed router refuses (DRT-0352):
# those guides are made again without the mark.
proc clear_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set layer    [$guide getLayer]
      set via      [$guide getViaLayer]
      set box      [$guide getBox]
      set jumper   [$guide isJumper]
      set terminal [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via $box 0]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $terminal
      incr count
    }
  }
  puts "fix: $count congested guides made again"
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set route_options [list \
  -droute_end_iter $DRT_END_ITERATION \
  -output_drc      $REPORT_DIR/${tag}_drc.rpt \
  -verbose 1]
clear_congested_guides
detailed_route {*}$route_options

for {set round 1} {$round <= $DRT_ANTENNA_ROUNDS} {incr round} {
  if {[check_antennas] == 0} break
  puts "antenna round $round"
  if {[repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN]} {
    clear_congested_guides
    detailed_route {*}$route_options
  }
}

# ---- Checks -----------------------------------------------------------------

check_antennas -report_file $REPORT_DIR/${tag}_antennas.rpt
check_placement -verbose
global_connect
check_supply_pins
set routed [design_is_routed -verbose]
write_report $REPORT_DIR/${tag}_summary.rpt {
  puts "signal nets buffered: [llength $buffered]"
  puts "clock nets buffered at their slow sinks: [llength $clock_nets]"
  puts "router violations: [drt::detailed_route_num_drvs]"
  puts "all nets routed: $routed"
}

write_stage $work
set channel [open $changed w]
close $channel
