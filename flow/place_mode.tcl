# -----------------------------------------------------------------------------
# place_mode.tcl
# Hold repair and reports of one mode after placement
# -----------------------------------------------------------------------------

source flow/common.tcl

set mode      $::env(MODE)
set main_mode [lindex $FLOW_MODES 0]

read_corners {slow fast}
read_db $FLOW_DIR/4_place.odb
set_parasitic_estimates
set_dont_use $DONT_USE
if {[file exists flow/$LEVEL/place.tcl]} {
  source flow/$LEVEL/place.tcl
}

# ---- Hold repair ------------------------------------------------------------

# The main mode was repaired with placement; the others add hold buffers
# with their own clocks and budgets.
if {$mode ne $main_mode && $PLACE_HOLD_REPAIR} {
  read_flow_sdc $mode
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $HOLD_MARGIN -match_cell_footprint
  detailed_placement
  check_placement -verbose
  global_connect
  check_supply_pins
  write_stage $FLOW_DIR/4_place.odb
}

# ---- Reports ----------------------------------------------------------------

# as sign-off reads the mode: the same SDC again puts the test controls
# back under case analysis
read_mode_sdc $mode
estimate_parasitics -placement

set summary $REPORT_DIR/place_${mode}_summary.rpt
sta::redirect_file_begin $summary
report_slack_lines
if {$mode eq $main_mode} {
  report_design_area
  report_cell_usage
}
sta::redirect_file_end
puts [read_file $summary]

foreach {role path_type} {slow max fast min} {
  sta::redirect_file_begin $REPORT_DIR/place_${mode}_${role}_${path_type}.rpt
  report_checks -path_delay $path_type -corner $role -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3
  sta::redirect_file_end
}
sta::redirect_file_begin $REPORT_DIR/place_${mode}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
