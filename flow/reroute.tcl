# -----------------------------------------------------------------------------
# reroute.tcl
# Incremental global route after a repair
# -----------------------------------------------------------------------------

# Global route with the placed changes of a repair, then legal again. A
# level with GRT_ALLOW_CONGESTION keeps what overflow the incremental route
# leaves for the detailed router, and its report lists it.
proc reroute_changes {tag} {
  global REPORT_DIR
  global_route -start_incremental
  detailed_placement
  set allow [expr {[info exists ::GRT_ALLOW_CONGESTION] && $::GRT_ALLOW_CONGESTION ? "-allow_congestion" : ""}]
  global_route -end_incremental {*}$allow -congestion_report_file $REPORT_DIR/grt_congestion_$tag.rpt
}
