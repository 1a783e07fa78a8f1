# -----------------------------------------------------------------------------
# reroute.tcl
# Incremental global route after a repair
# -----------------------------------------------------------------------------

# Global route with the placed changes of a repair, then legal again
proc reroute_changes {tag} {
  global REPORT_DIR
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $REPORT_DIR/grt_congestion_$tag.rpt
}
