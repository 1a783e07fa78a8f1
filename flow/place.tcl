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

if {$SCAN_ENABLE ne ""} {
  source flow/scan_stitch.tcl
}

# ---- Electrical repair ------------------------------------------------------

# Ports under case analysis in every mode (test_mode) get no buffers, so
# their case analysis is lifted for this repair alone.
estimate_parasitics -placement
buffer_ports -inputs -outputs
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
