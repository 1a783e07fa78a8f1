# -----------------------------------------------------------------------------
# clock_skew.tcl
# Clock arrival at registers, SRAMs and blocks
# -----------------------------------------------------------------------------

# sta -exit scripts/clock_skew.tcl, with the settings of flat_design.tcl
# and SKEW_CLOCKS, SKEW_FAMILIES and SKEW_MACRO_PINS

source scripts/flat_design.tcl

set report_clocks [setting SKEW_CLOCKS]
set macro_pins    [setting SKEW_MACRO_PINS]

# family=clock,clock,... for each clock family
foreach entry [setting SKEW_FAMILIES] {
  lassign [split $entry =] family members
  foreach clock [split $members ,] {
    set family_of($clock) $family
  }
}

# ---- Arrivals ---------------------------------------------------------------

# The clock edge that a sink acts on, from its launch or check arcs
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# Clock name and nominal latency (midway between early and late, in ns)
# of every clock that reaches the pin on the given edge
proc arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      dict lappend times $clock [sta::time_sta_ui $latency]
    }
    $paths finish
  }
  set result {}
  dict for {clock values} $times {
    dict set result $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $result
}

# ---- Sinks ------------------------------------------------------------------

sta::find_timing

# Each sink goes to a class: the top's registers, the registers inside each
# block instance, or the SRAM clock pins. Clock gates are no registers here,
# and macros other than the SRAMs (the sensor) are left out.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} continue
  set name  [get_full_name $pin]
  set class top
  foreach entry $instances {
    if {[string first "[lindex $entry 1]/" $name] == 0} {
      set class [lindex $entry 1]
    }
  }
  lappend sinks [list $class $pin]
}
set srams [expr {[info exists SRAM_MASTER] ? [get_cells -quiet -hierarchical -filter "ref_name == $SRAM_MASTER" *] : {}}]
foreach inst $srams {
  foreach port $macro_pins {
    set pin [get_pins -quiet [get_full_name $inst]/$port]
    if {$pin eq ""} {
      stop sinks "[get_full_name $inst] has no pin $port"
    }
    lappend sinks [list sram $pin]
  }
}
puts "sinks: [llength $sinks], [llength $srams] SRAMs"

set detail [open $reports/clock_${corner}_sinks.rpt w]
set unclocked {}
foreach entry $sinks {
  lassign $entry class pin
  set edge [active_edge $pin]
  set found [expr {$edge eq "" ? {} : [arrivals $pin $edge]}]
  if {[dict size $found] == 0} {
    lappend unclocked "$class [get_full_name $pin]"
    continue
  }
  dict for {clock latency} $found {
    lappend latencies($clock,$class) $latency
    if {[info exists family_of($clock)]} {
      lappend named($family_of($clock),$class) [list $latency [get_full_name $pin]]
    }
    puts $detail [format "%-12s %-28s %8.3f  %s" $clock $class $latency [get_full_name $pin]]
  }
}
close $detail

# ---- Figures ----------------------------------------------------------------

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [expr {$high - $low}]]
}

set classes [concat top [lsort [lmap entry $instances {lindex $entry 1}]] sram]
puts "\nclock arrival in ns from the clock's source, midway between early and late"
puts [format "%-12s %-28s %6s %8s %8s %8s" clock sinks count min max spread]
foreach clock $report_clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    result 0 "clock $clock" "not defined in mode $mode"
    continue
  }
  set seen 0
  foreach class $classes {
    if {![info exists latencies($clock,$class)]} continue
    lassign [spread $latencies($clock,$class)] count low high width
    puts [format "%-12s %-28s %6d %8.3f %8.3f %8.3f" $clock $class $count $low $high $width]
    incr seen $count
  }
  result [expr {$seen > 0}] "clock $clock" "$corner: $seen sinks"
}
puts ""

# ---- Checks -----------------------------------------------------------------

# A sink without a clock arrival is not timed at all.
result [expr {[llength $unclocked] == 0}] unclocked \
  "[llength $unclocked] sinks without a clock arrival[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

# An SRAM or a block clocked outside the spread of its family's registers is
# skewed against every register it exchanges data with in the same sense,
# which is no longer tree imbalance but a misplaced connection to the tree.
# The plan sets no skew figure, so nothing within that spread fails.
foreach family [lsort -unique [lmap {clock family} [array get family_of] {set family}]] {
  if {![info exists named($family,top)]} {
    result 0 "window $family" "no register of the family at the top"
    continue
  }
  lassign [spread [lmap entry $named($family,top) {lindex $entry 0}]] count low high width
  puts [format "      %-22s %s registers %.3f to %.3f ns (spread %.3f) over %d" "window $family" $corner $low $high $width $count]
  foreach class [lrange $classes 1 end] {
    if {![info exists named($family,$class)]} continue
    lassign [spread [lmap entry $named($family,$class) {lindex $entry 0}]] sink_count sink_low sink_high
    set outside {}
    foreach entry $named($family,$class) {
      lassign $entry latency name
      if {$latency < $low || $latency > $high} {
        lappend outside [format "%s %.3f" $name $latency]
      }
    }
    result [expr {[llength $outside] == 0}] "window $family" \
      [format "%s %s %.3f to %.3f ns over %d sinks, %d outside%s" $corner $class $sink_low $sink_high \
         $sink_count [llength $outside] [expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]]
  }
}

puts "clock skew $corner: [expr {$failures ? "$failures checks failed" : "every check passed"}]"
exit [expr {$failures ? 1 : 0}]
