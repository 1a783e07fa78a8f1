# -----------------------------------------------------------------------------
# finish.tcl
# Fill, final database, netlist and extracted timing
# -----------------------------------------------------------------------------

source flow/common.tcl

read_corners {slow fast}
read_db $FLOW_DIR/5_5_fix.odb

# The level's part may define finish_before_fill.
if {[file exists flow/$LEVEL/finish.tcl]} {
  source flow/$LEVEL/finish.tcl
}

# ---- Fill -------------------------------------------------------------------

level_hook finish_before_fill
filler_placement $FILL_CELLS
check_placement -verbose
global_connect
check_supply_pins
check_macros

# ---- Final database and netlist ---------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_stage $FLOW_DIR/6_final.odb
write_def $FLOW_DIR/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || ([$master isCore] && [sta::find_liberty_cell [$master getName]] eq "")} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $FLOW_DIR/6_final.v

# ---- Parasitics -------------------------------------------------------------

source flow/extract.tcl
write_corner_spefs $FLOW_DIR/6_final
foreach role {slow fast} {
  read_spef -corner $role $FLOW_DIR/6_final_$role.spef
}

# ---- Timing -----------------------------------------------------------------

set ::clock_tree_built 1
foreach mode $FLOW_MODES {
  read_mode_sdc $mode
  write_report $REPORT_DIR/final_${mode}_slack.rpt {
    report_slack_lines
  }
}

# main mode last, for the path and electrical reports
set main_mode [lindex $FLOW_MODES 0]
read_mode_sdc $main_mode
write_report $REPORT_DIR/final_summary.rpt {
  report_slack_lines
  report_clock_skew -setup
  report_clock_latency
  report_design_area
  report_cell_usage
}
foreach {role path_type} {slow max fast min} {
  sta::redirect_file_begin $REPORT_DIR/final_${role}_${path_type}.rpt
  report_checks -path_delay $path_type -corner $role -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3
  sta::redirect_file_end
}
sta::redirect_file_begin $REPORT_DIR/final_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
