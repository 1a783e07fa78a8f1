# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair of one mode and corner on the routed database
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/hold_guard.tcl
source flow/eco_hold.tcl

if {![info exists ECO_SETUP_MARGIN]} {
  set ECO_SETUP_MARGIN $SETUP_MARGIN
}
if {![info exists ECO_SLEW_BUFFER]} {
  set ECO_SLEW_BUFFER sg13g2_buf_4
}
if {![info exists ECO_SCAN_HOLD_MODES]} {
  set ECO_SCAN_HOLD_MODES {}
}
if {![info exists ECO_CELL_SWAPS]} {
  set ECO_CELL_SWAPS {}
}
set guard_paths [info exists ECO_GUARD_SETUP]

set mode    $::env(MODE)
set role    $::env(CORNER)
set work    $FLOW_DIR/5_4_eco_work.odb
set prefix  $FLOW_DIR/scratch/eco
set changed $FLOW_DIR/scratch/eco_changed

read_corners $role
read_db $work

# ---- Extraction -------------------------------------------------------------

# A session of its own, which writes no database, since extraction drops the
# router's patches.
if {$::env(ECO_STEP) eq "extract"} {
  file mkdir $FLOW_DIR/scratch
  source flow/extract.tcl
  write_corner_spefs $prefix
  exit
}

set_parasitic_estimates
read_spef ${prefix}_$role.spef

# An instance by name, with the brackets of split buses escaped or not
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

# Masters of ECO_CELL_SWAPS, in the first session and ahead of the SDC, so
# that the port budgets' mean clock arrival and every repair see them. The
# swapped cells count as edited below, so they are legalised and their nets
# routed again.
set swapped {}
if {$::env(ECO_INDEX) == 1} {
  foreach {name master_name} $ECO_CELL_SWAPS {
    set inst   [find_inst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      flow_error "eco: cell swap $name to $master_name: instance or master not found"
    }
    set before [[$inst getMaster] getName]
    if {$before ne $master_name} {
      $inst swapMaster $master
      lappend swapped [list $inst $before]
      puts "eco: $name from $before to $master_name"
    }
  }
}

set ::clock_tree_built 1
read_mode_sdc $mode

set tag eco_$::env(ECO_INDEX)_${mode}_$role
write_report $REPORT_DIR/${tag}_before.rpt {
  report_slack_lines
}

# ---- Repair -----------------------------------------------------------------

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach entry $swapped {
  lassign $entry inst before
  dict set masters [$inst getName] $before
}

set_global_routing_layers
global_route -start_incremental

# A hold cell that an earlier session's incremental reroute inserted can
# leave a net without guides, which the detailed router then skips.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} continue
  lappend unrouted $net
}
puts "eco: [llength $unrouted] nets without wires"
# repair_design sizes a net it edits without wire parasitics (EST-0027),
# so a weak gate on a long extracted route passes it and still breaks the
# slew limit. Each such driver gets a buffer beside it that takes over the
# route. Pads, macros and clock nets are left to their own stages.
proc buffer_slow_drivers {tag} {
  global ECO_SLEW_BUFFER
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]

  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} continue
    set cut  [string last / $name]
    set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || $net in $nets} continue
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
    lappend nets $net
  }

  set master [[ord::get_db] findMaster $ECO_SLEW_BUFFER]
  set index 0
  foreach net $nets {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set buffer [odb::dbInst_create $block $master ${tag}_slew_$index]
    set output [odb::dbNet_create $block ${tag}_slew_${index}_net]
    foreach load [$net getITerms] {
      if {$load ne $driver} {
        $load disconnect
        $load connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    incr index
  }
  puts "eco: $index slow drivers buffered with $ECO_SLEW_BUFFER"
}

# A net that the global router routes with -allow_congestion, as antenna
# repair does for its diodes' nets, gets guides with the congested mark, and
# the detailed router refuses any such guide (DRT-0352, run chip-final-6).
# Those guides are made again without the mark.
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
  puts "eco: $count congested guides made again"
}

set_dont_use [concat $DONT_USE $HOLD_DONT_USE]

# Slew and load first in every session, then setup with a margin of its
# own. After the first eco run sign-off read -0.269 ns where the setup
# session had left +0.055 ns, on a gate that drives a long net to its
# register.
repair_design -match_cell_footprint
if {$role eq "slow"} {
  buffer_slow_drivers $tag
  keep_cells 1
  repair_setup_eco $ECO_SETUP_MARGIN
  keep_cells 0
  if {$mode eq [lindex $FLOW_MODES 0]} {
    if {$guard_paths} {
      write_setup_paths
    } else {
      write_setup_critical
    }
  }
}
if {$role ne "slow" && $mode in $ECO_SCAN_HOLD_MODES} {
  repair_scan_hold $tag
}
if {$role eq "slow"} {
  set guarded {}
} elseif {$guard_paths} {
  set guarded [guard_setup_paths]
} else {
  set guarded [guard_setup_critical]
}
repair_timing -hold -hold_margin $HOLD_MARGIN -match_cell_footprint
release_setup_guard $guarded
puts "eco: [count_hold_cells] hold cells"
if {$guard_paths} {
  report_hold_left
}

# new and resized cells
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend edited $inst
  }
}
puts "eco: [llength $edited] cells new or resized in $mode at $role"
if {[llength $edited] == 0 && [llength $unrouted] == 0} {
  exit
}

# ---- Placement --------------------------------------------------------------

# Only the edited cells move: the rest are locked while the placer runs.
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

# The wires of every net on an edited cell go, and the router lays them again.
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
puts "eco: [llength $nets] nets routed again"

set allow [expr {[info exists ::GRT_ALLOW_CONGESTION] && $::GRT_ALLOW_CONGESTION ? "-allow_congestion" : ""}]
global_route -end_incremental {*}$allow -congestion_report_file $REPORT_DIR/${tag}_congestion.rpt

# The incremental route does not take up a net that it did not change, and
# a full one changes every net's guides, which broke the detailed router's
# connectivity (DRT-0206). A net still without guides gets one box around
# its pins, a routing cell wider on each side, on every signal layer.
set tech  [ord::get_db_tech]
set low   [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set high  [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set guided 0
foreach net $unrouted {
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
puts "eco: $guided nets given guides around their pins"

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
# Nets left without wires are taken up again by the next session.
set routed [design_is_routed -verbose]
write_report $REPORT_DIR/${tag}_summary.rpt {
  puts "edited cells: [llength $edited]"
  puts "router violations: [drt::detailed_route_num_drvs]"
  puts "all nets routed: $routed"
}

write_stage $work
set channel [open $changed w]
close $channel
