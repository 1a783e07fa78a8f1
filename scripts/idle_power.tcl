# -----------------------------------------------------------------------------
# idle_power.tcl
# Idle against full-load power, by clock tree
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

# ---- Clock trees ------------------------------------------------------------

foreach inst $cells {
  set standard([get_full_name $inst]) 1
}

# role and far pin of every timing arc out of a pin
proc arcs_from {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      lappend found [$edge role] [[$edge to] pin]
    }
    $edges finish
  }
  return $found
}

# role and near pin of every timing arc into a pin
proc arcs_into {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      lappend found [$edge role] [[$edge from] pin]
    }
    $edges finish
  }
  return $found
}

proc arc_ends {arcs wanted} {
  set ends {}
  foreach {role pin} $arcs {
    if {$role eq $wanted && $pin ni $ends} {
      lappend ends $pin
    }
  }
  return $ends
}

proc arc_roles {arcs} {
  set roles {}
  foreach {role pin} $arcs {
    lappend roles $role
  }
  return $roles
}

# A clock passes a buffer, an inverter or a delay cell, and a multiplexer
# only from a data input.
proc passes_clock {pin} {
  set lib_cell [get_property [$pin instance] liberty_cell]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    return 1
  }
  return [expr {[string match sg13g2_mux2_* [get_name $lib_cell]] &&
                [get_property $pin lib_pin_name] in {A0 A1}}]
}

proc claim {name part clock} {
  global part_of clock_of conflicts
  if {[info exists part_of($name)] && $part_of($name) ne $part} {
    lappend conflicts "$name in $part_of($name) and $part"
    return
  }
  set part_of($name) $part
  set clock_of($part) $clock
}

# Every clock starts at its source pins. A pin that carries a generated
# clock ends the trace of its master there.
set clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  foreach source [get_property $clock sources] {
    set pin [sta::find_pin [get_full_name $source]]
    if {$pin eq "NULL" || $pin eq ""} {
      stop breakdown "no pin for the source [get_full_name $source] of [get_name $clock]"
    }
    set source_of([get_full_name $pin]) [get_name $clock]
    lappend clocks [get_name $clock] $pin
  }
}

# Trace each tree through wires, pads and the cells that pass a clock. The
# first clock gate on a path opens a part that holds every cell below it,
# and a gate named by synthesis opens its clock's synthesis gates part. The
# cell that drives a generated clock belongs to that clock. Ungated cells
# are split once the gates are known.
set conflicts {}
array set part_of {}
foreach {clock source} $clocks {
  if {[$source is_top_level_port] && [get_property $source direction] eq "output"} continue
  set gates($clock) {}
  set data_loads($clock) 0
  set sinks($clock) 0
  if {![$source is_top_level_port] && [info exists standard([get_full_name [$source instance]])]} {
    claim [get_full_name [$source instance]] "$clock source" $clock
  }
  set front [list [list $source ""]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry driver part
      set key [list $clock [get_full_name $driver]]
      if {[info exists visited($key)]} continue
      set visited($key) 1
      set driver_name ""
      if {![$driver is_top_level_port] && [info exists standard([get_full_name [$driver instance]])]} {
        set driver_name [get_full_name [$driver instance]]
      }
      foreach load [arc_ends [arcs_from $driver] wire] {
        set reached([get_full_name $load]) 1
        if {[$load is_top_level_port]} {
          if {[info exists source_of([get_full_name $load])]} {
            set fed_by($source_of([get_full_name $load])) $clock
            incr sinks($clock)
          }
          continue
        }
        set name [get_full_name [$load instance]]
        set arcs [arcs_from $load]
        set roles [arc_roles $arcs]
        set outputs [arc_ends $arcs combinational]

        # pads and other macros pass a clock on their combinational arcs
        if {![info exists standard($name)]} {
          if {"Reg Clk to Q" in $roles || "setup" in $roles} {
            incr sinks($clock)
            set macro_load($driver_name) 1
          }
          foreach output $outputs {
            lappend next [list $output $part]
          }
          continue
        }

        set generated ""
        foreach output [concat $outputs [arc_ends $arcs "Reg Clk to Q"]] {
          if {[info exists source_of([get_full_name $output])]} {
            set generated $source_of([get_full_name $output])
          }
        }
        set above($name) $driver_name
        if {[llength $arcs] == 0} {
          set diode($name) [list $driver_name $clock $part]
        } elseif {$generated ne ""} {
          claim $name "$generated source" $generated
          lappend gates($clock) $name
        } elseif {"Reg Clk to Q" in $roles || "Latch En to Q" in $roles} {
          incr sinks($clock)
          claim $name [expr {$part eq "" ? "$clock ungated registers" : $part}] $clock
        } elseif {[llength $outputs] > 0 && "setup" in $roles} {
          if {$part eq ""} {
            set gate_part $name
            if {[regexp {^_\d+_$} [lindex [split $name /] end]]} {
              set gate_part "$clock synthesis gates"
            }
            claim $name $gate_part $clock
            lappend gates($clock) $name
          } else {
            claim $name $part $clock
            set gate_part $part
          }
          foreach output $outputs {
            lappend next [list $output $gate_part]
          }
        } elseif {[passes_clock $load]} {
          claim $name [expr {$part eq "" ? "$clock ungated tree" : $part}] $clock
          foreach output $outputs {
            lappend next [list $output $part]
          }
        } else {
          incr data_loads($clock)
        }
      }
    }
    set front $next
  }

  # ungated cells on the way to a gate or a generated clock form the trunk
  set trunk "$clock trunk"
  foreach name $gates($clock) {
    set cell $above($name)
    while {$cell ne "" && $part_of($cell) eq "$clock ungated tree"} {
      set part_of($cell) $trunk
      set clock_of($trunk) $clock
      set cell $above($cell)
    }
  }
}

# A divider register, with the buffers between it and the generated clock's
# source cell, counts with that clock. The walk goes back from the clock
# inputs of the source cell that no trace reached.
foreach {clock source} $clocks {
  if {[$source is_top_level_port]} continue
  set divider "$clock source"
  set pending [get_pins -of_objects [$source instance] -filter "direction == input"]
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists reached([get_full_name $pin])] || ![passes_clock $pin]} continue
    set driver [lindex [arc_ends [arcs_into $pin] wire] 0]
    if {$driver eq "" || [$driver is_top_level_port]} continue
    set name [get_full_name [$driver instance]]
    if {![info exists standard($name)]} continue
    set roles [arc_roles [arcs_into $driver]]
    set inputs [arc_ends [arcs_into $driver] combinational]
    if {"Reg Clk to Q" in $roles || ([llength $inputs] > 0 && [passes_clock [lindex $inputs 0]])} {
      set part_of($name) $divider
      set clock_of($divider) $clock
      lappend pending {*}$inputs
      if {"Reg Clk to Q" in $roles} {
        lappend dividers($clock) $name
      }
    }
  }
}

# The buffers of the master's tree that clock nothing but a divider
# register, and no macro, go with the divider too.
foreach {name up} [array get above] {
  lappend children($up) $name
}
foreach clock [array names dividers] {
  foreach name $dividers($clock) {
    set cell [expr {[info exists above($name)] ? $above($name) : ""}]
    while {$cell ne "" && [string match "* ungated tree" $part_of($cell)] && ![info exists macro_load($cell)]} {
      foreach child $children($cell) {
        if {[info exists part_of($child)] && $part_of($child) ne "$clock source"} {
          set cell ""
        }
      }
      if {$cell eq ""} break
      set part_of($cell) "$clock source"
      set cell $above($cell)
    }
  }
}

# an antenna diode goes with the cell that drives its net
foreach name [array names diode] {
  lassign $diode($name) driver clock part
  if {$driver ne "" && [info exists part_of($driver)]} {
    claim $name $part_of($driver) $clock_of($part_of($driver))
  } else {
    claim $name [expr {$part eq "" ? "$clock trunk" : $part}] $clock
  }
}

# Every clock must reach a register, a macro's clock pin or a clocked
# port, and a clock on an output port must be reached from another one. No
# cell may sit in two trees.
set missing {}
set traced {}
foreach {clock source} $clocks {
  if {[info exists sinks($clock)] && $sinks($clock) > 0} {
    lappend traced $clock
  } elseif {[info exists fed_by($clock)]} {
    lappend traced "$clock (from $fed_by($clock))"
  } else {
    lappend missing $clock
  }
  if {[info exists data_loads($clock)] && $data_loads($clock) > 0} {
    puts "breakdown: $clock reaches $data_loads($clock) data pins, whose cells count as data logic"
  }
}
result [expr {[llength $missing] == 0 && [llength $conflicts] == 0}] breakdown \
  [format "%d clock cells in %d parts, clocks %s%s%s" [array size part_of] [llength [lsort -unique [array names clock_of]]] \
     [join $traced ", "] \
     [expr {[llength $missing] ? ", none traced from [join $missing {, }]" : ""}] \
     [expr {[llength $conflicts] ? ", [llength $conflicts] cells in two trees (first [lindex $conflicts 0])" : ""}]]

# ---- Windows ----------------------------------------------------------------

set scene [sta::cmd_scene]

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

  # internal, switching, leakage and total in mW, and the dynamic power of
  # each part, with leakage as a part of its own
  set totals {0.0 0.0 0.0 0.0}
  foreach inst $cells {
    set name [get_full_name $inst]
    set figures [lmap part [sta::instance_power $inst $scene] {expr {1e3 * $part}}]
    if {[llength $figures] != 4} {
      stop "power $window" "no internal, switching and leakage power for $name"
    }
    set totals [lmap sum $totals part $figures {expr {$sum + $part}}]
    set part [expr {[info exists part_of($name)] ? $part_of($name) : "data logic"}]
    lassign $figures internal switching leakage
    set key [list $window $part]
    set part_power($key) [expr {([info exists part_power($key)] ? $part_power($key) : 0.0) + $internal + $switching}]
    if {$window eq "idle"} {
      incr part_cells($part)
    }
    set part_power([list $window leakage]) [expr {([info exists part_power([list $window leakage])] ? $part_power([list $window leakage]) : 0.0) + $leakage}]
  }
  set power($window) $totals
  lassign $power($window) internal switching leakage total
  puts [format "      %-22s %-5s %9.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
    "cell power" $window $total $internal $switching $leakage]
}

# ---- Breakdown --------------------------------------------------------------

set load [lindex $power(load) 3]
set idle [lindex $power(idle) 3]
if {$load <= 0} {
  stop idle_power "full-load power is $load mW"
}

# Each clock's parts in a fixed order, then its gates by name. Leakage of
# every cell stands apart, so the other lines are internal and switching
# power only.
set order {}
set seen_clocks {}
foreach {clock source} $clocks {
  if {$clock in $seen_clocks} continue
  lappend seen_clocks $clock
  foreach suffix {source trunk {ungated tree} {ungated registers} {synthesis gates}} {
    set part "$clock $suffix"
    if {[info exists part_cells($part)]} {
      lappend order $part
    }
  }
  foreach part [lsort [array names clock_of]] {
    if {$clock_of($part) eq $clock && ![string match "$clock *" $part] && [info exists part_cells($part)]} {
      lappend order $part
    }
  }
}
lappend order "data logic" leakage
set part_cells(leakage) [llength $cells]

puts [format "      %-40s %6s %9s %9s %7s" "power by part, for information" cells "idle mW" "load mW" share]
foreach part $order {
  foreach window {idle load} {
    set figure($window) [expr {[info exists part_power([list $window $part])] ? $part_power([list $window $part]) : 0.0}]
  }
  puts [format "      %-40s %6d %9.4f %9.4f %6.2f%%" $part \
    [expr {[info exists part_cells($part)] ? $part_cells($part) : 0}] $figure(idle) $figure(load) [expr {100.0 * $figure(idle) / $load}]]
}
puts [format "      %-40s %6d %9.4f %9.4f %6.2f%%" total [llength $cells] $idle $load [expr {100.0 * $idle / $load}]]

# ---- Limit ------------------------------------------------------------------

set ratio [expr {100.0 * $idle / $load}]
result [expr {$ratio <= $limit}] idle_power \
  [format "idle %.4f mW is %.1f%% of full load %.4f mW (limit %g%%), standard cells at %s" \
     $idle $ratio $load $limit $CORNER_NAME($corner)]

puts "idle power: [expr {$failures ? "$failures checks failed" : "every check passed"}]"
exit [expr {$failures ? 1 : 0}]
