# -----------------------------------------------------------------------------
# idle_power.tcl
# Idle against full-load standard-cell power
# -----------------------------------------------------------------------------

# sta -exit scripts/idle_power.tcl, with the settings of flat_design.tcl
# and the POWER_* settings

source scripts/flat_design.tcl

set limit      [setting POWER_LIMIT_PCT]
set scope      [setting POWER_SCOPE]
set windows    [list load [setting POWER_LOAD_VCD] idle [setting POWER_IDLE_VCD]]

# least share of the pins that each file must annotate, in percent
set annotated  [setting POWER_ANNOTATED_PCT]

check_annotation

# ---- Standard cells ---------------------------------------------------------

# SRAMs, pads and the sensor come from their own libraries and are left out.
set cells {}
foreach inst [get_cells -hierarchical *] {
  set lib_cell [get_property $inst liberty_cell]
  if {$lib_cell ne "NULL" && $lib_cell ne "" &&
      [string match sg13g2_stdcell_* [get_property $lib_cell full_name]]} {
    lappend cells $inst
  }
}
puts "standard cells: [llength $cells]"

# internal, switching, leakage and total power in mW
proc cell_power {cells} {
  set scene [sta::cmd_scene]
  set sums {0.0 0.0 0.0 0.0}
  foreach inst $cells {
    set sums [lmap sum $sums part [sta::instance_power $inst $scene] {expr {$sum + 1e3 * $part}}]
  }
  return $sums
}

# ---- Windows ----------------------------------------------------------------

# Every window annotates the same pins of the same netlist, so each file's
# activity replaces the one before it.
foreach {window vcd} $windows {
  checked activity {read_vcd -scope $scope [need_file $vcd]}
  set text [checked activity {report_activity_annotation}]
  if {![regexp -line {^unannotated\s+(\d+)} $text -> left]} {
    stop activity "$window: no count in report_activity_annotation"
  }
  if {![regexp -line {^vcd\s+(\d+)} $text -> from_vcd]} {
    set from_vcd 0
  }
  set share [expr {100.0 * $from_vcd / max(1, $from_vcd + $left)}]
  result [expr {$share >= $annotated}] "activity $window" \
    [format "%.1f%% of %d pins from %s (least %g%%)" $share [expr {$from_vcd + $left}] [file tail $vcd] $annotated]

  # A duty outside 0 to 1 shows a misread file, such as a real value whose
  # identifier was taken for a time stamp. The internal power and the
  # state-dependent leakage would rest on it, so the session stops.
  set outside 0
  set worst 0.0
  foreach inst $cells {
    foreach pin [get_pins -of_objects $inst] {
      lassign [get_property $pin activity] density duty origin
      set excess [expr {max(-$duty, $duty - 1.0, $density < 0 ? 1.0 : 0.0)}]
      if {$excess > 1e-6} {
        incr outside
        if {$excess > $worst} {
          set worst $excess
          set example "[get_full_name $pin] (density $density, duty $duty, $origin)"
        }
      }
    }
  }
  if {$outside > 0} {
    stop "activity $window" "$outside standard-cell pins with a duty outside 0 to 1 or a negative density, the worst $example"
  }

  sta::redirect_file_begin $reports/power_$window.rpt
  report_power -digits 4
  sta::redirect_file_end
  set power($window) [cell_power $cells]
  lassign $power($window) internal switching leakage total
  puts [format "      %-22s %-5s %9.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
    "cell power" $window $total $internal $switching $leakage]
}

# ---- Limit ------------------------------------------------------------------

set load [lindex $power(load) 3]
set idle [lindex $power(idle) 3]
if {$load <= 0} {
  stop idle_power "full-load power is $load mW"
}
set ratio [expr {100.0 * $idle / $load}]
result [expr {$ratio <= $limit}] idle_power \
  [format "idle %.4f mW is %.1f%% of full load %.4f mW (limit %g%%), standard cells at %s" \
     $idle $ratio $load $limit $CORNER_NAME($corner)]

puts "idle power: [expr {$failures ? "$failures checks failed" : "every check passed"}]"
exit [expr {$failures ? 1 : 0}]
