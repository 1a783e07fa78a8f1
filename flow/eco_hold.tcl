# -----------------------------------------------------------------------------
# eco_hold.tcl
# Hold repair on the routed database that keeps off setup-critical paths
# -----------------------------------------------------------------------------

# A level that sets ECO_GUARD_SETUP guards whole paths in the eco stage.
# flow/hold_guard.tcl guards only the net into each setup-critical endpoint,
# but the hold repair puts its cells at the first driver along a missing
# path whose loads miss hold, most often the launching register's output.
# In run chip-route-3 three delay cells went onto a scheduler register's
# output for the shift path to its chain neighbour, and took 1.9 ns from
# the functional paths behind that output: setup read -0.972 ns at slow
# after the fast sessions. Slow sessions of the main mode here list every
# pin on the worst path into each endpoint with less setup slack than
# ECO_GUARD_SETUP, and fast sessions mark the nets of those pins
# don't-touch for the hold repair, which then puts its cells onto the
# first net that no such path crosses.

proc setup_path_file {} {
  return $::FLOW_DIR/scratch/setup_paths.txt
}

proc write_setup_paths {} {
  global ECO_GUARD_SETUP
  file mkdir $::FLOW_DIR/scratch
  set paths [find_timing_paths -path_delay max -slack_max $ECO_GUARD_SETUP \
    -group_path_count 100000 -endpoint_path_count 1]
  set pins [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      dict set pins [get_full_name [get_property $point pin]] 1
    }
  }
  set channel [open [setup_path_file] w]
  foreach name [dict keys $pins] {
    puts $channel $name
  }
  close $channel
  puts "hold guard: [llength $paths] endpoints under $ECO_GUARD_SETUP ns of setup slack,\
    [dict size $pins] pins on their paths"
}

proc guard_setup_paths {} {
  set guarded {}
  if {![file exists [setup_path_file]]} {
    puts "hold guard: no path list"
    return $guarded
  }
  set names [dict create]
  foreach name [split [string trim [read_file [setup_path_file]]] \n] {
    if {[llength [get_pins -quiet $name]] == 0 && [[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "hold guard: $name of the path list is not in the design"
    }
    foreach net [guard_nets $name] {
      set net_name [get_full_name $net]
      if {![dict exists $names $net_name]} {
        dict set names $net_name 1
        lappend guarded $net
      }
    }
  }
  if {[llength $guarded] > 0} {
    set_dont_touch $guarded
  }
  puts "hold guard: [llength $guarded] nets on setup-critical paths kept from hold repair"
  return $guarded
}

# Scan hold: a register's scan input shares its net with the previous
# register's functional loads, so the hold repair delays them all. In the
# modes of ECO_SCAN_HOLD_MODES each scan input (SCD) that misses hold gets
# delay cells of its own, beside its register, which only the shift path
# crosses: scan_en holds the scan input out of every functional path. The
# first cell of ECO_SCAN_HOLD_CELLS serves a need up to 0.12 ns, the
# second any larger one.
proc repair_scan_hold {tag} {
  global HOLD_MARGIN ECO_SCAN_HOLD_CELLS
  set paths [find_timing_paths -path_delay min -slack_max $HOLD_MARGIN \
    -group_path_count 100000 -endpoint_path_count 1]
  set ends {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin lib_pin_name] eq "SCD"} {
      lappend ends $pin
    }
  }
  lassign $ECO_SCAN_HOLD_CELLS short long
  set index 0
  set left  0
  foreach pin $ends {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set round 0} {$round < 6} {incr round} {
      set need [expr {$HOLD_MARGIN - [get_property $pin slack_min]}]
      if {$need <= 0} break
      set cell [expr {$need > 0.12 ? $long : $short}]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name ${tag}_scanhold_$index -net_name ${tag}_scanhold_${index}_net
      incr index
    }
    if {[get_property $pin slack_min] < $HOLD_MARGIN} {
      incr left
    }
  }
  puts "scan hold: [llength $ends] scan inputs under $HOLD_MARGIN ns of hold slack,\
    $index delay cells, $left still under"
}

# Endpoints that the hold repair left under the margin, for the report
proc report_hold_left {} {
  global HOLD_MARGIN
  set paths [find_timing_paths -path_delay min -slack_max $HOLD_MARGIN \
    -group_path_count 100000 -endpoint_path_count 1]
  puts "hold left: [llength $paths] endpoints under $HOLD_MARGIN ns of hold slack"
  foreach path [lrange $paths 0 19] {
    puts [format "hold left: %-60s %8.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

# The setup repair's rebuffering builds each net's tree from its global
# route, and on a net whose guides an earlier session's antenna repair
# made again it stopped the session with RSZ-0074 (found route to 1 pins,
# expected 8; run chip-route-3, fourth session). The repair then runs
# again without rebuffering. flow_log_check.py accepts the RSZ-0074 line
# only where this proc has written that it handled it.
proc repair_setup_eco {margin} {
  if {[catch {repair_timing -setup -setup_margin $margin -match_cell_footprint} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: RSZ-0074 handled: setup repair again without rebuffering"
    repair_timing -setup -setup_margin $margin -match_cell_footprint -skip_buffering
  }
}
