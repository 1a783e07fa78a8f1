# -----------------------------------------------------------------------------
# sensor_timing.tcl
# Chip slack on the sensor's arcs, one mode and corner
# -----------------------------------------------------------------------------

# sta -exit scripts/sensor_timing.tcl, with the settings of flat_design.tcl
# and SENSOR_INSTANCE

source scripts/flat_design.tcl

check_annotation

set sensor [setting SENSOR_INSTANCE]
if {[llength [get_cells -quiet $sensor]] != 1} {
  stop sensor "no instance $sensor"
}
set tag ${mode}_${corner}
set rows [open $reports/${tag}.tsv w]

# worst path through one pin of the sensor, or {} when none is constrained
proc worst_through {pin path_delay} {
  set worst {}
  foreach path_end [find_timing_paths -through [get_pins $pin] -path_delay $path_delay \
                      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained]} continue
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path_end pin]]]
    }
  }
  return $worst
}

# ---- Data arcs --------------------------------------------------------------

# The enable ends at the sensor, the result and done start there. In shift
# mode the sensor's clock is held low, so no path through it may be timed.
set pins [concat en done [lmap bit {0 1 2 3 4 5 6 7 8 9} {string cat "result\[$bit\]"}]]
set timed 0
foreach pin $pins {
  foreach {check path_delay} {setup max hold min} {
    set worst [worst_through $sensor/$pin $path_delay]
    if {$worst eq {}} {
      puts $rows [join [list $tag $pin $check - -] \t]
      if {$mode ne "shift"} {
        result 0 $check "$tag $pin has no constrained path"
      }
      continue
    }
    incr timed
    lassign $worst slack endpoint
    puts $rows [join [list $tag $pin $check [format %.3f $slack] $endpoint] \t]
    result [expr {$slack >= 0}] $check [format "%-12s %-10s %9.3f ns at %s" $tag $pin $slack $endpoint]
  }
}

# ---- Clock pin --------------------------------------------------------------

# The Liberty min_period and pulse widths of the clock pin, read from the
# tool's own report of the checks on its net
set net  [get_nets -of_objects [get_pins $sensor/clk]]
set text [checked clock_pin {report_check_types -min_period -min_pulse_width -verbose -max_count 20 -net $net} {} 1]
set found 0
foreach block [split [regsub -all {(^|\n)Pin: } $text "\x01"] "\x01"] {
  if {![string match "$sensor/clk\n*" $block]} continue
  if {[regexp {required pulse width \((\w+)\)} $block -> level]} {
    set what width_$level
  } elseif {[regexp {min period} $block]} {
    set what period
  } else {
    continue
  }
  if {![regexp {\n\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
    stop clock_pin "$tag $what check on $sensor/clk without a slack line"
  }
  incr found
  puts $rows [join [list $tag clk $what [format %.3f $slack] $sensor/clk] \t]
  result [expr {$slack >= 0}] clock_pin [format "%-12s %-10s %9.3f ns" $tag $what $slack]
}
if {$mode eq "shift"} {
  result [expr {$timed == 0 && $found == 0}] shift_hold \
    "$tag $timed data checks and $found clock pin checks on the sensor, whose clock is held"
} elseif {$found != 3} {
  result 0 clock_pin "$tag $found of the 3 period and pulse width checks on $sensor/clk"
}

close $rows
puts "sensor timing $tag: [expr {$::failures ? "$::failures checks failed" : "every check passed"}]"
exit [expr {$::failures ? 1 : 0}]
