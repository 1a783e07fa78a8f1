# -----------------------------------------------------------------------------
# own_flat_bad.tcl
# Slow net and late clock inside a copy unit
# -----------------------------------------------------------------------------

# Sourced by flat_timing.tcl after the SDC (FLAT_EXTRA). The copy unit's
# worst setup endpoint gets 9 ns on the net into it, and its worst hold
# endpoint a clock 2 ns late, so the flat check must fail both inside it.

set block [lindex [lsort [lmap entry $instances {lindex $entry 1}]] 0]

proc worst_inside {block path_delay} {
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    if {[string first "$block/" [get_full_name $pin]] == 0} {
      return $pin
    }
  }
  error "no endpoint inside $block"
}

proc driver_of {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set driver [[$edges next] from_pin]
  $edges finish
  return $driver
}

# slow net into the worst setup endpoint
set setup_pin [worst_inside $block max]
set_assigned_delay -net -max -from [driver_of $setup_pin] -to $setup_pin 9.0

# late clock at the worst hold endpoint
set hold_pin  [worst_inside $block min]
set clock_pin [get_pins [get_full_name [$hold_pin instance]]/CLK]
set_assigned_delay -net -from [driver_of $clock_pin] -to $clock_pin 2.0

puts "bad setup endpoint: [get_full_name $setup_pin]"
puts "bad hold register: [get_full_name [$hold_pin instance]]"
