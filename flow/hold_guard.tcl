# -----------------------------------------------------------------------------
# hold_guard.tcl
# Setup-critical endpoints kept free of hold cells
# -----------------------------------------------------------------------------

# A session of one corner sees only that corner's setup, so a fast session's
# hold repair could put delay in front of a path that misses setup at slow
# (1.29 ns of hold cells on a setup-critical scheduler path in run
# chip-final-1). Slow sessions of the main mode list the endpoints whose
# setup slack is under the guard, and fast sessions mark the nets into them
# don't-touch for the hold repair. Hold on those nets is left to a later
# slow session, which sees the setup it would cost.

if {![info exists ::HOLD_GUARD_SETUP]} {
  set ::HOLD_GUARD_SETUP 0.1
}

proc setup_guard_file {} {
  return $::FLOW_DIR/scratch/setup_critical.txt
}

proc write_setup_critical {} {
  file mkdir $::FLOW_DIR/scratch
  set paths [find_timing_paths -path_delay max -slack_max $::HOLD_GUARD_SETUP \
    -group_path_count 100000 -endpoint_path_count 1]
  set channel [open [setup_guard_file] w]
  foreach path $paths {
    puts $channel [get_full_name [get_property $path endpoint]]
  }
  close $channel
  puts "hold guard: [llength $paths] endpoints under $::HOLD_GUARD_SETUP ns of setup slack"
}

# Nets on a pin or a top-level port of the list. get_nets -of_objects
# takes no port (STA-0100), so a port's net comes from its terminal.
proc guard_nets {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    return [get_nets -quiet -of_objects $pins]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  return [get_nets -quiet [[$bterm getNet] getName]]
}

proc guard_setup_critical {} {
  set guarded {}
  if {![file exists [setup_guard_file]]} {
    puts "hold guard: no endpoint list"
    return $guarded
  }
  foreach name [split [string trim [read_file [setup_guard_file]]] \n] {
    foreach net [guard_nets $name] {
      lappend guarded $net
    }
  }
  if {[llength $guarded] > 0} {
    set_dont_touch $guarded
  }
  puts "hold guard: [llength $guarded] nets into setup-critical endpoints kept from hold repair"
  return $guarded
}

proc release_setup_guard {guarded} {
  if {[llength $guarded] > 0} {
    unset_dont_touch $guarded
  }
}

proc count_hold_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
