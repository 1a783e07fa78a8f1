# -----------------------------------------------------------------------------
# stage_mode.tcl
# Hold repair and reports of one mode after the tree or global route
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/reroute.tcl
source flow/hold_guard.tcl

set stage     $::env(STAGE)
set mode      $::env(MODE)
set session   $::env(CORNERS)
set corners   [split $session +]
set main_mode [lindex $FLOW_MODES 0]
array set STAGE_DB   {cts 5_1_cts.odb grt 5_2_grt.odb}
array set ESTIMATE   {cts -placement grt -global_routing}

read_corners $corners
read_db $FLOW_DIR/$STAGE_DB($stage)
set_parasitic_estimates
set_dont_use [concat $DONT_USE $HOLD_DONT_USE]
set ::clock_tree_built 1

# ---- Hold repair ------------------------------------------------------------

# Each mode gets a session of its own, since one SDC read after another
# keeps the first one's exceptions. The main mode was repaired in the stage
# with both corners loaded. Where a level takes each corner alone, since a
# generated clock's latency then mixes the corners, every mode is repaired
# again in each corner's session.
#
# Hold is repaired as sign-off reads the mode, with the test controls under
# case analysis. With scan_en free in mode func, hold repair met 0.84 ns of
# fast-corner hold on scan enable pins after global routing, which func
# never sees and shift times with its own budgets, and its cells overflowed
# the reroute.
if {$mode ne $main_mode || $corners ne {slow fast}} {
  read_mode_sdc $mode
  # Repair on global-route parasitics reroutes each change at once, and on
  # the chip that reroute stopped on congestion (GRT-0232). A level that
  # leaves overflow to the detailed router repairs on placement estimates.
  set estimate $ESTIMATE($stage)
  if {$stage eq "grt" && [info exists ::GRT_ALLOW_CONGESTION] && $::GRT_ALLOW_CONGESTION} {
    set estimate -placement
  }
  estimate_parasitics $estimate
  set guarded [expr {"slow" ni $corners ? [guard_setup_critical] : {}}]
  repair_timing -hold -hold_margin $HOLD_MARGIN -match_cell_footprint
  release_setup_guard $guarded
  if {$stage eq "grt"} {
    reroute_changes $mode
  } else {
    detailed_placement
  }
  check_placement -verbose
  global_connect
  check_supply_pins
  check_constrained $stage $mode
  write_stage $FLOW_DIR/$STAGE_DB($stage)
}

# ---- Antennas ---------------------------------------------------------------

# after every mode's repair, in the main mode's session, which runs last.
# Where overflow is left to the detailed router, the global routes after
# the reroutes do not serve (GRT-0045), and the diodes come after detailed
# routing alone.
set reroute_only [expr {[info exists ::GRT_ALLOW_CONGESTION] && $::GRT_ALLOW_CONGESTION}]
if {$stage eq "grt" && $mode eq $main_mode && $session eq [lindex $SESSION_CORNERS end] && !$reroute_only} {
  repair_antennas $ANTENNA_DIODE -iterations $ANTENNA_ITERATIONS -ratio_margin $ANTENNA_MARGIN
  check_placement -verbose
  check_antennas -report_file $REPORT_DIR/grt_antennas.rpt
  global_connect
  check_supply_pins
  write_stage $FLOW_DIR/$STAGE_DB($stage)
}

# ---- Reports ----------------------------------------------------------------

# as sign-off reads the mode, with the test controls under case analysis
read_mode_sdc $mode
if {$stage eq "grt" && ![grt::have_routes]} {
  puts "no global routes after the reroute: reports on placement estimates"
  estimate_parasitics -placement
} else {
  estimate_parasitics $ESTIMATE($stage)
}

set tag [expr {$corners eq {slow fast} ? "${stage}_${mode}" : "${stage}_${mode}_${session}"}]
write_report $REPORT_DIR/${tag}_summary.rpt {
  report_slack_lines
  report_clock_skew -setup
  puts "hold cells: [count_hold_cells]"
  if {$mode eq $main_mode} {
    report_design_area
    report_cell_usage
  }
}
foreach {role path_type} {slow max slow min fast max fast min} {
  if {$role ni $corners || ($corners eq {slow fast} && "$role $path_type" in {{slow min} {fast max}})} continue
  sta::redirect_file_begin $REPORT_DIR/${stage}_${mode}_${role}_${path_type}.rpt
  report_checks -path_delay $path_type {*}[corner_option $role] -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3
  sta::redirect_file_end
}
sta::redirect_file_begin $REPORT_DIR/${tag}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
