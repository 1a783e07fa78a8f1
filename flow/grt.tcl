# -----------------------------------------------------------------------------
# grt.tcl
# Global routing, repair on its parasitics, antenna diodes
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/reroute.tcl
source flow/hold_guard.tcl

read_corners $MAIN_CORNERS
read_db $FLOW_DIR/5_1_cts.odb
set_parasitic_estimates
set_dont_use [concat $DONT_USE $HOLD_DONT_USE]

set ::clock_tree_built 1
set main_mode [lindex $FLOW_MODES 0]
read_flow_sdc $main_mode

# The level's part may define grt_before_route (cells added beside pins
# ahead of routing) and grt_after_repair.
if {[file exists flow/$LEVEL/grt.tcl]} {
  source flow/$LEVEL/grt.tcl
}

# ---- Global routing ---------------------------------------------------------

set_global_routing_layers

level_hook grt_before_route

# The usage table by layer goes to grt_congestion.rpt. The router writes
# grt_overflow.rpt itself, and only where some edge overflows.
pin_access
tee -file $REPORT_DIR/grt_congestion.rpt [list global_route \
  -congestion_iterations $GRT_CONGESTION_ITERATIONS \
  -congestion_report_file $REPORT_DIR/grt_overflow.rpt \
  -verbose]

# ---- Repair on routed parasitics --------------------------------------------

estimate_parasitics -global_routing
write_report $REPORT_DIR/grt_before_repair.rpt {
  report_slack_lines
}

repair_design -match_cell_footprint
reroute_changes design

estimate_parasitics -global_routing
repair_setup
if {$MAIN_CORNERS eq {slow fast}} {
  repair_timing -hold -hold_margin $HOLD_MARGIN -match_cell_footprint
} else {
  write_setup_critical
}

reroute_changes timing

level_hook grt_after_repair

global_connect
check_supply_pins
check_constrained grt $main_mode

write_stage $FLOW_DIR/5_2_grt.odb
