# -----------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across the hierarchy, one corner
# -----------------------------------------------------------------------------

# sta -exit scripts/flat_timing.tcl, with the settings of flat_design.tcl

source scripts/flat_design.tcl

check_annotation

# ---- Worst paths ------------------------------------------------------------

set tag ${mode}_${corner}
foreach path_delay {max min} {
  sta::redirect_file_begin $reports/${tag}_$path_delay.rpt
  report_checks -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3
  sta::redirect_file_end
}

# ---- Slack ------------------------------------------------------------------

# Every endpoint's worst path, sorted into the block instances it lies in
# and the rest, so the blocks' inner paths show apart from the top's.
foreach {check path_delay} {setup max hold min} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 10000000 \
                      -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pin   [get_full_name [$path_end pin]]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }

  foreach where [concat top [lmap entry $instances {lindex $entry 1}]] {
    set worst($where) ""
    set worst_at($where) ""
    set ends($where) 0
  }
  set negative 0
  set total 0.0
  set worst_pin ""
  dict for {pin slack} $slacks {
    set where top
    foreach entry $instances {
      if {[string first "[lindex $entry 1]/" $pin] == 0} {
        set where [lindex $entry 1]
      }
    }
    incr ends($where)
    if {$worst($where) eq "" || $slack < $worst($where)} {
      set worst($where) $slack
      set worst_at($where) $pin
    }
    if {$slack < 0} {
      incr negative
      set total [expr {$total + $slack}]
    }
    if {$worst_pin eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin $pin
    }
  }

  if {$worst_pin eq ""} {
    result 0 $check "$tag: no constrained path"
    continue
  }
  result [expr {$worst_slack >= 0}] $check \
    [format "%-12s worst %7.3f ns at %s, %d endpoints negative, total %.3f ns" \
       $tag $worst_slack $worst_pin $negative $total]
  if {[llength $instances] == 0} continue
  foreach where [concat top [lsort [lmap entry $instances {lindex $entry 1}]]] {
    set name [expr {$where eq "top" ? "$check outside blocks" : "$check in block"}]
    if {$ends($where) == 0} {
      result 0 $name "$tag no endpoint in $where"
    } else {
      result [expr {$worst($where) >= 0}] $name \
        [format "%-12s worst %7.3f ns at %s over %d endpoints" $tag $worst($where) $worst_at($where) $ends($where)]
    }
  }
}

puts "flat timing $tag: [expr {$failures ? "$failures checks failed" : "every check passed"}]"
exit [expr {$failures ? 1 : 0}]
