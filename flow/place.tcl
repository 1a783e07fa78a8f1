# -----------------------------------------------------------------------------
# place.tcl
# Global and detailed placement with timing repair at slow and fast
# -----------------------------------------------------------------------------

source flow/common.tcl

read_corners {slow fast}
read_db $FLOW_DIR/3_pdn.odb
set_parasitic_estimates
set_dont_use $DONT_USE

# The main mode only: SDC reads add up in one session, so every other
# mode gets its hold repair and reports in a session of its own
# (place_mode.tcl).
set main_mode [lindex $FLOW_MODES 0]
read_flow_sdc $main_mode

if {[file exists flow/$LEVEL/place.tcl]} {
  source flow/$LEVEL/place.tcl
}

# ---- Global placement -------------------------------------------------------

set timing_driven [expr {$PLACE_TIMING_DRIVEN ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $PLACE_DENSITY -pad_left 1 -pad_right 1

# The level's part may define place_after_global (cells moved into regions
# ahead of scan stitching and legalization).
level_hook place_after_global

if {$SCAN_ENABLE ne ""} {
  source flow/scan_stitch.tcl
}

# ---- Electrical repair ------------------------------------------------------

# Ports under case analysis in every mode (test_mode) get no buffers, so
# their case analysis is lifted for this repair alone.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# An input pad's core-side pin in PAD_BUFFERS drives its whole net from the
# ring. A buffer at the core edge beside the pin takes the loads over, so
# the pad drives a short stub and repair_design buffers the rest.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set edge  [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
foreach name $PAD_BUFFERS {
  set cut   [string last / $name]
  set inst  [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    flow_error "no pad [string range $name 0 [expr {$cut - 1}]]"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    flow_error "no net on $name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $PAD_BUFFER] pad_buffer_[$inst getName]]
  set output [odb::dbNet_create $block pad_buffer_[$inst getName]_net]
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [$iterm getAvgXY] found x y
  set x [expr {max([$core xMin] + $edge, min([$core xMax] - 10 * $edge, $x))}]
  set y [expr {max([$core yMin] + $edge, min([$core yMax] - 3 * $edge, $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "pad buffer: $name drives [$buffer getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
foreach port $FLOW_BUFFERED_PORTS {
  unset_case_analysis [get_ports $port]
  set_input_delay 0.0 -clock [lindex [all_clocks] 0] [get_ports $port]
}
repair_design -match_cell_footprint
read_flow_sdc $main_mode
detailed_placement
check_constrained place $main_mode

# ---- Timing repair ----------------------------------------------------------

estimate_parasitics -placement
repair_setup
if {$PLACE_HOLD_REPAIR} {
  repair_timing -hold -hold_margin $HOLD_MARGIN -match_cell_footprint
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_macros

write_stage $FLOW_DIR/4_place.odb
