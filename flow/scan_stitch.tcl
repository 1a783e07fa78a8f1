# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Q net of a flop, created where the RTL left Q unread
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A net or instance by name; names of split buses keep escaped brackets
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

# Disconnect a net's drivers, and remove tie cells left driving nothing
proc drop_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    $iterm disconnect
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# Port that clocks a flop: its clock pin traced back through buffers,
# gates, muxes and dividers to a port
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A A0 A1 pad} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# A flop on the falling edge has its clock through an inverter. Such flops
# lead their chain: behind a rising-edge flop, one would take that flop's
# next bit in the same cycle, and the captured bit would be lost.
proc sync_first_stage {inst} {
  foreach pattern $::SCAN_SYNC_FIRST {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SCAN_CHAINS holds one {head tail ?selection? ?select?} entry per chain.
# Head and tail are ports, nets or (tail only) an instance pin, which with
# a select net gets a mux in front. A selection that
# names a clock port takes the flops on that clock, shared in bands with
# the other chains that name it; other selections are name patterns. The
# chains without a selection share the rest.
set clock_ports {}
foreach chain $SCAN_CHAINS {
  foreach word [lindex $chain 2] {
    if {[$block findBTerm $word] ne "NULL"} {
      lappend clock_ports $word
    }
  }
}
set clock_ports [lsort -unique $clock_ports]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  flow_error "no scan flops to stitch"
}

set groups [dict create]
foreach inst $flops {
  set name  [$inst getName]
  set owner ""
  set index 0
  foreach chain $SCAN_CHAINS {
    foreach pattern [lindex $chain 2] {
      if {$owner eq "" && $pattern ni $clock_ports && [string match $pattern $name]} {
        set owner $index
      }
    }
    incr index
  }
  if {$owner ne ""} {
    dict lappend groups pattern:$owner $inst
    continue
  }
  set port [expr {[llength $clock_ports] > 0 ? [clock_port $inst] : ""}]
  if {$port in $clock_ports} {
    dict lappend groups clock:$port $inst
  } else {
    dict lappend groups shared $inst
  }
}

# Flops that a chain's tail already holds: a hardened block's own chain,
# counted as the scan flops in the block's netlist beside its LEF.
proc tail_flops {tail} {
  global EXTRA_LEFS
  set cut [string last / $tail]
  if {$cut <= 0} {
    return 0
  }
  set inst [find_object Inst [string range $tail 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  foreach lef $EXTRA_LEFS {
    if {[file tail $lef] ne "$master.lef"} continue
    set netlist "[file rootname $lef].v"
    if {![file exists $netlist]} {
      flow_error "scan tail $tail: no netlist $netlist for block $master"
    }
    set handle [open $netlist]
    set count [regexp -all -line {^\s*sg13g2_sdf\S*\s} [read $handle]]
    close $handle
    return $count
  }
  flow_error "scan tail $tail: no LEF of block $master in EXTRA_LEFS"
}

# Flops of a group split into upright bands, one a chain, so that every
# chain comes out as long as the flops allow: a chain whose tail block
# holds a chain of its own takes that many fewer.
proc share_bands {flops chains} {
  global members chain_extra
  set located {}
  foreach inst $flops {
    lappend located [list $inst [lindex [$inst getLocation] 0]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  # the least length L with sum(max(0, L - extra)) >= total
  set level 0
  foreach index $chains {
    set level [expr {max($level, [dict get $chain_extra $index])}]
  }
  set low 0
  set high [expr {$level + $total}]
  while {$low < $high} {
    set mid [expr {($low + $high) / 2}]
    set room 0
    foreach index $chains {
      incr room [expr {max(0, $mid - [dict get $chain_extra $index])}]
    }
    if {$room >= $total} { set high $mid } else { set low [expr {$mid + 1}] }
  }
  set start 0
  foreach index $chains {
    set share [expr {min($total - $start, max(0, $low - [dict get $chain_extra $index]))}]
    foreach entry [lrange $located $start [expr {$start + $share - 1}]] {
      dict lappend members $index [lindex $entry 0]
    }
    incr start $share
  }
}

set members [dict create]
set chain_extra [dict create]
set index 0
foreach chain $SCAN_CHAINS {
  dict set chain_extra $index [tail_flops [lindex $chain 1]]
  incr index
}
set index 0
set sharing {}
foreach chain $SCAN_CHAINS {
  set selection [lindex $chain 2]
  if {[llength $selection] == 0} {
    lappend sharing $index
  } elseif {[dict exists $groups pattern:$index]} {
    dict set members $index [dict get $groups pattern:$index]
  }
  incr index
}
foreach port $clock_ports {
  if {![dict exists $groups clock:$port]} continue
  set chains {}
  set index 0
  foreach chain $SCAN_CHAINS {
    if {$port in [lindex $chain 2]} {
      lappend chains $index
    }
    incr index
  }
  share_bands [dict get $groups clock:$port] [lsort -unique $chains]
}
if {[dict exists $groups shared]} {
  if {[llength $sharing] == 0} {
    set names [lmap inst [lrange [dict get $groups shared] 0 9] {$inst getName}]
    flow_error "[llength [dict get $groups shared]] scan flops match no chain, such as [join $names {, }]:\
      list the chains in SCAN_CHAINS, or leave SCAN_ENABLE empty"
  }
  share_bands [dict get $groups shared] $sharing
}

# ---- Stitching --------------------------------------------------------------

# Each chain walks its flops as a snake of 20 um row bands, so that
# neighbours in the chain are neighbours on the die. Before placement every
# flop sits at the origin and the chain keeps the netlist's order.
set row_band [expr {20 * [$block getDbUnitsPerMicron]}]

set index 0
foreach chain $SCAN_CHAINS {
  lassign $chain head tail
  if {![dict exists $members $index] && [dict get $chain_extra $index] == 0} {
    flow_error "scan chain $head to $tail has no flops"
  }
  set ordered {}
  set chain_members {}
  if {[dict exists $members $index]} {
    set chain_members [dict get $members $index]
  }
  foreach inst $chain_members {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_band}]
    lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}] [expr {[falling_edge $inst] ? 0 : 1}]]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 3 $ordered]

  # A synchronizer's first stage never ends a chain, since the chain's tail
  # would then carry a signal that may be metastable. It trades places with
  # the nearest flop before it on the same edge.
  set last [expr {[llength $ordered] - 1}]
  if {$last > 0 && [sync_first_stage [lindex $ordered $last 0]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      set entry [lindex $ordered $other]
      if {[lindex $entry 3] == [lindex $ordered $last 3] && ![sync_first_stage [lindex $entry 0]]} {
        set ordered [lreplace $ordered $other $other [lindex $ordered $last]]
        lset ordered $last $entry
        break
      }
    }
  }

  # head to the first flop, each Q to the next SCD
  set head_term [$block findBTerm $head]
  set net [expr {$head_term ne "NULL" ? [$head_term getNet] : [find_object Net $head]}]
  if {$net eq "NULL"} {
    flow_error "no scan chain head $head"
  }
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [output_net $inst]
  }

  # Last flop to the tail: an instance pin or a port moves onto its Q net,
  # a net gets a buffer.
  set tail_term [$block findBTerm $tail]
  if {[string first / $tail] > 0} {
    set pin [string range $tail [expr {[string last / $tail] + 1}] end]
    set tail_inst [find_object Inst [string range $tail 0 [expr {[string last / $tail] - 1}]]]
    if {$tail_inst eq "NULL" || [$tail_inst findITerm $pin] eq "NULL"} {
      flow_error "no scan chain tail $tail"
    }
    set tail_iterm [$tail_inst findITerm $pin]
    set select     [lindex $chain 3]
    if {$select eq ""} {
      $tail_iterm disconnect
      $tail_iterm connect $net
    } else {
      # A pin that keeps its function gets a mux that the select net
      # (test mode) turns to the chain.
      set mux [$block findInst scan_mux_$index]
      if {$mux eq "NULL"} {
        set functional [$tail_iterm getNet]
        $tail_iterm disconnect
        set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] scan_mux_$index]
        set output [odb::dbNet_create $block scan_mux_${index}_out]
        [$mux findITerm A0] connect $functional
        [$mux findITerm S] connect [find_object Net $select]
        [$mux findITerm X] connect $output
        $tail_iterm connect $output
      } else {
        [$mux findITerm A1] disconnect
      }
      [$mux findITerm A1] connect $net
    }
  } elseif {$tail_term ne "NULL"} {
    set old_net [$tail_term getNet]
    $tail_term disconnect
    $tail_term connect $net
    # a constant that drove only the port goes with its tie cell
    if {$old_net ne "NULL" && [$old_net getName] ne [$net getName]} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        drop_drivers $old_net
        odb::dbNet_destroy $old_net
      }
    }
  } else {
    set tail_net [find_object Net $tail]
    if {$tail_net eq "NULL"} {
      flow_error "no scan chain tail $tail"
    }
    set driver [$block findInst scan_tail_$index]
    if {$driver eq "NULL"} {
      drop_drivers $tail_net
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_tail_$index]
      [$driver findITerm X] connect $tail_net
    } else {
      [$driver findITerm A] disconnect
    }
    [$driver findITerm A] connect $net
  }
  set extra [dict get $chain_extra $index]
  puts "scan: chain $head to $tail, [llength $ordered] flops[expr {$extra ? " and $extra in the tail block" : ""}]"
  incr index
}
