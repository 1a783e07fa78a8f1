# -----------------------------------------------------------------------------
# fix.tcl
# Last electrical violations on the routed database, fixed net by net
# -----------------------------------------------------------------------------
#
# The eco stage repairs slew and load with repair_design, which on extracted
# parasitics sizes and buffers without wire parasitics (EST-0027): a net that
# it buffers reads as repaired and keeps its long route. Run chip-final-6 left
# 19 outputs over their load limit and 16 pins over the slew limit that way,
# and one of them, a nor2_2 driving 318 fF to a root-region register, made the
# only setup miss (-0.168 ns). This stage reads the same extraction as the eco
# stage, which gave the same violators and slack as sign-off on that layout,
# and edits only the nets that break a limit:
#   - a signal net over a Liberty slew or load limit gets a buffer beside its
#     driver, which takes over every load, so the driver sees a short wire
#     (run release-1.4: u_pad_ig_data4/p2c drove 528 fF against 512 fF);
#     where the driver is a hardened block's pin, the buffer stands at the
#     pin with an antenna diode beside its input, as every gate that a block
#     drives has one;
#   - a clock net whose register clock pins break the clock slew limit at
#     the typical corner gets a clock buffer beside those pins, which takes
#     over the loads near them: its wire is the cause (run chip-final-6: a
#     250 um net routed over 2,940 um round a congested area), and a new
#     global route of it took the same way.
#   - each pin of FIX_DIODE_PINS gets an antenna diode beside it on its net;
#   - in the modes of FIX_SCAN_HOLD_MODES, a scan input that misses hold at
#     the fast corner gets delay cells of its own (flow/eco_hold.tcl): a
#     buffer of an earlier round speeds up the shift path to every scan
#     input behind it, which the eco stage balanced for hold (run
#     release-1.3: fix_1_buf_5 left a slot register's scan input 0.052 ns
#     short).
# Each round extracts again and checks; a round that finds nothing writes no
# database, and the stage output is then the input unchanged.
#
# FIX_STEP   extract | clocks | scanhold | repair
# FIX_MODE   the mode of a scanhold session
# FIX_INDEX  the round, from 1

source flow/common.tcl
source flow/extract.tcl

foreach {name value} {
  FIX_ROUNDS         2
  FIX_BUFFER         sg13g2_buf_4
  FIX_STRONG_BUFFER  sg13g2_buf_8
  FIX_STRONG_LOAD    0.5
  FIX_CLOCK_SLEW     0.150
  FIX_CLOCK_CORNER   typ
  FIX_CLOCK_BUFFER   sg13g2_buf_8
  FIX_CLOCK_REACH    100
  FIX_SCAN_HOLD_MODES {}
  FIX_DIODE_PINS     {}
} {
  if {![info exists $name]} {
    set $name $value
  }
}

set work    $FLOW_DIR/5_5_fix_work.odb
set prefix  $FLOW_DIR/scratch/fix
set changed $FLOW_DIR/scratch/fix_changed
set mode    [lindex $FLOW_MODES 0]

# ---- Extraction -------------------------------------------------------------

# A session of its own, which writes no database, since extraction drops the
# router's patches.
if {$::env(FIX_STEP) eq "extract"} {
  read_corners slow
  read_db $work
  file mkdir $FLOW_DIR/scratch
  write_corner_spefs $prefix
  exit
}

# Each session loads one corner: with several loaded, generated clocks mix
# their latencies and the slack lines are wrong.
set role slow
if {$::env(FIX_STEP) eq "clocks"} {
  set role $FIX_CLOCK_CORNER
} elseif {$::env(FIX_STEP) eq "scanhold"} {
  set role fast
  set mode $::env(FIX_MODE)
}
read_corners $role
read_db $work
read_spef ${prefix}_$role.spef
set ::clock_tree_built 1
read_mode_sdc $mode

set tag fix_$::env(FIX_INDEX)
set block [ord::get_db_block]

# An instance by name, with the brackets of split buses escaped or not
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

# Nets of the pins that a check lists as violated
proc violated_nets {checks} {
  sta::redirect_string_begin
  report_check_types {*}$checks -violators -digits 4
  set text [sta::redirect_string_end]
  set nets {}
  set pins 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} continue
    set cut  [string last / $name]
    set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      flow_error "fix: violated pin $name not found"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    incr pins
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return [list $pins $nets]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ---- Clock nets --------------------------------------------------------------

# A session at the clock corner lists the clock nets whose pins break the
# clock slew limit, for the repair session that follows.
set clock_list $FLOW_DIR/scratch/fix_clock_nets
# set_max_transition -clock_path flagged none of them in this OpenSTA, so
# every register clock pin is read on its own. The limit holds at the
# tree's sinks; buffer inputs inside the tree are not judged.
if {$::env(FIX_STEP) eq "clocks"} {
  set names {}
  set lines {}
  set pins 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $FIX_CLOCK_SLEW} continue
    incr pins
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      flow_error "fix: [get_full_name $pin] at $slew ns is on no routed clock net"
    }
    if {[$net getName] ni $names} {
      lappend names [$net getName]
    }
    lappend lines [join [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]] \t]
  }
  set channel [open $clock_list w]
  if {$pins > 0} {
    puts $channel [join $lines \n]
  }
  close $channel
  write_report $REPORT_DIR/${tag}_clocks.rpt {
    puts [format "fix: %s: %d register clock pins over %.3f ns on %d nets (worst %.3f ns): %s" \
      $FIX_CLOCK_CORNER $pins $FIX_CLOCK_SLEW [llength $names] $worst [lrange $names 0 19]]
  }
  exit
}

# ---- Scan hold ----------------------------------------------------------------

if {$::env(FIX_STEP) eq "scanhold"} {
  source flow/eco_hold.tcl
  set tag      ${tag}_$mode
  set unrouted {}
  set buffered {}
  set clock_nets {}
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }

  set_global_routing_layers
  global_route -start_incremental
  repair_scan_hold $tag
  set edited {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend edited $inst
    }
  }
  write_report $REPORT_DIR/${tag}_scan.rpt {
    puts "fix: $mode at $role: [llength $edited] delay cells at scan inputs"
  }
  if {[llength $edited] == 0} {
    exit
  }
  source flow/fix_route.tcl
  exit
}

# clock net and its register clock pins over the limit
set clock_nets {}
set clock_sinks [dict create]
foreach line [split [string trim [read_file $clock_list]] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name inst_name pin_name
  set net  [$block findNet $name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
    flow_error "fix: clock sink $inst_name/$pin_name on $name not found"
  }
  if {$net ni $clock_nets} {
    lappend clock_nets $net
  }
  dict lappend clock_sinks $net $iterm
}

# Signal nets are judged on the Liberty limits at the slow corner.
lassign [violated_nets {-max_slew -max_capacitance}] signal_pins signal_nets

write_report $REPORT_DIR/${tag}_before.rpt {
  report_slack_lines
  puts "fix: slow: $signal_pins pins over a Liberty slew or load limit on [llength $signal_nets] nets"
  puts "fix: clock nets over the clock slew limit at $FIX_CLOCK_CORNER: [llength $clock_nets]"
}

if {$::env(FIX_INDEX) > $FIX_ROUNDS} {
  # the check after the last round
  exit
}

# A net that an earlier round left without wires is routed again.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} continue
  lappend unrouted $net
}
puts "fix: [llength $unrouted] nets without wires"

# ---- Signal nets ------------------------------------------------------------

# A net that reaches a register's clock pin is part of a tree, whatever its
# type in the database, and is never buffered here.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [[sta::sta_to_db_pin $pin] getId] 1
}
proc on_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[dict exists $::clock_pins [$iterm getId]]} {
      return 1
    }
  }
  return 0
}

set buffered {}
set skipped  {}
foreach net $signal_nets {
  set driver [net_driver $net]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 || $driver eq ""
      || [on_clock_pin $net]} {
    lappend skipped [$net getName]
    continue
  }
  set type [[[$driver getInst] getMaster] getType]
  if {$type ni {CORE BLOCK} && ![string match PAD* $type]} {
    lappend skipped [$net getName]
    continue
  }
  lappend buffered $net
}
# Nets on a port face the board and are held by the pads' tables, not here.
# A net that an input pad drives into the core is buffered like any other,
# the buffer legalised into the nearest row.
puts "fix: [llength $buffered] signal nets to buffer, [llength $skipped] left: [lrange $skipped 0 19]"

# Diodes of FIX_DIODE_PINS, each added once, in the first round that runs
set diode_pins {}
set diode_index 0
foreach name $FIX_DIODE_PINS {
  set cut  [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]] eq "NULL"
      || [$iterm getNet] eq "NULL"} {
    flow_error "fix: diode pin $name not found or on no net"
  }
  if {[$block findInst fix_diode_$diode_index] eq "NULL"} {
    lappend diode_pins [list $diode_index $iterm]
  }
  incr diode_index
}
puts "fix: [llength $diode_pins] antenna diodes to add"

if {[llength $buffered] == 0 && [llength $clock_nets] == 0 && [llength $unrouted] == 0 && [llength $diode_pins] == 0} {
  puts "fix: nothing to repair"
  exit
}

# The incremental global route starts ahead of the edits, so that it sees
# every new net.
set_global_routing_layers
global_route -start_incremental

# The net's total capacitance at slow, in pF, chooses the buffer.
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $text -> load]} {
    flow_error "fix: no capacitance for net [$net getName]:\n$text"
  }
  return $load
}

set edited {}
set index 0
foreach net $buffered {
  set driver [net_driver $net]
  set load   [net_load $net]
  set master [[ord::get_db] findMaster [expr {$load > $FIX_STRONG_LOAD ? $FIX_STRONG_BUFFER : $FIX_BUFFER}]]
  set name   ${tag}_buf_$index
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load_pin [$net getITerms] {
    if {$load_pin ne $driver} {
      $load_pin disconnect
      $load_pin connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  lappend edited $buffer
  set what [[$driver getInst] getName]/[[$driver getMTerm] getName]
  if {[[[$driver getInst] getMaster] getType] eq "BLOCK"} {
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $ANTENNA_DIODE] ${name}_diode]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend edited $diode
  }
  puts [format "fix: %s drives %.1f fF: %s" $what [expr {$load * 1000}] [$master getName]]
  incr index
}

foreach entry $diode_pins {
  lassign $entry number iterm
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $ANTENNA_DIODE] fix_diode_$number]
  [$diode findITerm A] connect [$iterm getNet]
  set box [$iterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  lappend edited $diode
  puts "fix: antenna diode fix_diode_$number at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---- Clock nets ----------------------------------------------------------------

# A clock net whose sinks read a slow edge is one that the router took round
# a congested area (run chip-final-6: net10478 spans 250 um and its global
# route, laid again, still took 3,658 um). A clock buffer at the slow
# sinks takes over every load within FIX_CLOCK_REACH of them, so the long
# wire ends on one buffer input, which the clock slew limit does not judge.
set clock_index 0
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver eq ""} {
    flow_error "fix: clock net [$net getName] has no driver"
  }
  set sinks [dict get $clock_sinks $net]
  set sx 0
  set sy 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sx / [llength $sinks]}]
  set y [expr {$sy / [llength $sinks]}]
  set reach [expr {round($FIX_CLOCK_REACH * [$block getDbUnitsPerMicron])}]
  set name   ${tag}_clkbuf_$clock_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $FIX_CLOCK_BUFFER] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set moved 0
  foreach load [$net getITerms] {
    if {$load eq $driver} continue
    set box [$load getBBox]
    set lx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$load ni $sinks && abs($lx - $x) + abs($ly - $y) > $reach} continue
    $load disconnect
    $load connect $output
    incr moved
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  lappend edited $buffer
  puts [format "fix: clock net %s: %d slow sinks, %d loads moved to %s at (%.1f, %.1f)" \
    [$net getName] [llength $sinks] $moved $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr clock_index
}

source flow/fix_route.tcl
