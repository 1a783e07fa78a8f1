# -----------------------------------------------------------------------------
# cts.tcl
# Chip clock tree: root gates, SRAM clock pins
# -----------------------------------------------------------------------------

set ::SRAM_CLOCK_PINS {A_CLK B_CLK}

# The bus divider's output is the forwarded clocks' source, which the hs_data
# read budget counts from, so the divider takes its clock from the root.
set ::EARLY_CLOCK_PINS {u_core.u_clkrst.bus_phase_reg/CLK}
set ::FORWARD_MUX      u_core.u_clkrst.u_mux_bus.u_cell

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ---- Before the tree --------------------------------------------------------

# The root gates and their enable registers were fenced into the root region
# at placement. The tree builder moves a clock gate to the middle of its
# loads unless the gate is fixed, so the gates in the region are held FIRM
# until the tree is built. The SRAMs' clock pins come off their nets: the
# tree builder would give them a branch of their own, clocked well ahead of
# the registers that talk to them.
proc cts_before_tree {} {
  set block [ord::get_db_block]
  set region [$block findRegion root_region]
  if {$region eq "NULL"} {
    flow_error "no root region in the placed database"
  }
  set gates {}
  foreach inst [$region getRegionInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  puts "root gates: [llength $gates] in the root region"
  foreach gate $gates {
    puts "  [$gate getName]"
    $gate setPlacementStatus FIRM
  }
  set ::root_gates $gates

  set ::early_clock_pins {}
  foreach name $::EARLY_CLOCK_PINS {
    lassign [split $name /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lappend ::early_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }

  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::SRAM_MASTER} continue
    foreach pin $::SRAM_CLOCK_PINS {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "sram clock pins: [llength $::sram_clock_pins] off the tree"
}

# ---- After the tree ---------------------------------------------------------

set ::CLOCK_BUFFER   sg13g2_buf_8
set ::CLOCK_SPAN_UM  250.0
set ::chain_nets     {}
set ::chain_cells    {}
set ::CLOCK_FANOUT   8

# Nets of the tree below a clock net, through the tree's buffers and
# inverters but never through a clock gate, each with its depth in stages
proc tree_nets {net} {
  set result {}
  set front [list $net]
  set depth 0
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      lappend result [list $current $depth]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} continue
        if {[string match *_clkbuf_* [[$iterm getInst] getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
    incr depth
  }
  return $result
}

proc register_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr count
    }
  }
  return $count
}

proc net_origin {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  lassign [$driver getAvgXY] found x y
  return [list $x $y]
}

# A chain of clock buffers from a tree net to the given pins, one buffer
# every CLOCK_SPAN_UM at most, the last beside the pins
proc clock_chain {net iterms name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::CLOCK_BUFFER]
  lassign [net_origin $net] x0 y0
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x1 [expr {$sum_x / [llength $iterms]}]
  set y1 [expr {$sum_y / [llength $iterms]}]
  set span   [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($span / double([dbu $::CLOCK_SPAN_UM]))))}]
  set from $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    set out    [odb::dbNet_create $block ${name}_${stage}_net]
    $out setSigType CLOCK
    lappend ::chain_nets [$out getName]
    lappend ::chain_cells [$buffer getName]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set from $out
  }
  foreach iterm $iterms {
    $iterm connect $from
  }
  return [list $stages [expr {$span / 1000.0}]]
}

# Each SRAM's clock pins hang on its own clock's tree, one stage above the
# leaf nearest to the SRAM, through a chain of buffers to the SRAM's edge.
# The SRAM is then clocked about with the registers beside it.
proc hang_srams {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    dict lappend groups [list [[$iterm getInst] getName] $net_name] $iterm
  }
  set index 0
  dict for {key iterms} $groups {
    lassign $key inst_name net_name
    set root [$block findNet $net_name]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set tree [tree_nets $root]

    set leaf_depth -1
    set leaf_distance 0
    foreach entry $tree {
      lassign $entry net depth
      if {[register_loads $net] == 0} continue
      lassign [net_origin $net] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf_depth < 0 || $distance < $leaf_distance} {
        set leaf_depth $depth
        set leaf_distance $distance
      }
    }

    set best ""
    set best_distance 0
    foreach entry $tree {
      lassign $entry net depth
      if {$depth != max(0, $leaf_depth - 1)} continue
      if {[llength [$net getITerms]] > $::CLOCK_FANOUT} continue
      lassign [net_origin $net] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $root
    }
    lassign [clock_chain $best $iterms sram_clkbuf_$index] stages span
    puts [format "  %s %s: %d pins from %s (depth %d), %d buffers over %.0f um" \
      $inst_name $net_name [llength $iterms] [$best getName] [expr {max(0, $leaf_depth - 1)}] $stages $span]
    incr index
  }
}

# A copy unit's clock pin is the only load of its clock gate, so the tree
# builder leaves the net alone. It gets a chain of buffers like an SRAM.
proc buffer_copy_clocks {} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzs_copy"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    $iterm disconnect
    lassign [clock_chain $net [list $iterm] copy_clkbuf_$index] stages span
    puts [format "  %s/clk: %d buffers over %.0f um from %s" [$inst getName] $stages $span [$net getName]]
    incr index
  }
}

# The divider hangs on the root net by a chain of its own, and each
# forwarded clock pad gets a chain from the clock mux.
proc buffer_forwarded_clocks {} {
  set block [ord::get_db_block]
  set index 0
  foreach entry $::early_clock_pins {
    lassign $entry iterm net_name
    lassign [clock_chain [$block findNet $net_name] [list $iterm] early_clkbuf_$index] stages span
    puts [format "  %s/%s: %d buffers over %.0f um from %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $stages $span $net_name]
    incr index
  }
  set mux [$block findInst $::FORWARD_MUX]
  set net [[$mux findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isPad]} continue
    $iterm disconnect
    lassign [clock_chain $net [list $iterm] forward_clkbuf_$index] stages span
    puts [format "  %s: %d buffers over %.0f um from the clock mux" [[$iterm getInst] getName] $stages $span]
    incr index
  }
}

# A chain of cells from one net to the given pins, placed at the pins' mean
# position; returns the last net
proc cell_chain {net iterms masters name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set from $net
  set index 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set cell [odb::dbInst_create $block $master ${name}_$index]
    set out  [odb::dbNet_create $block ${name}_${index}_net]
    set input ""
    set output ""
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        set input [$mterm getName]
      } else {
        set output [$mterm getName]
      }
    }
    [$cell findITerm $input] connect $from
    [$cell findITerm $output] connect $out
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setSourceType TIMING
    set from $out
    incr index
  }
  foreach iterm $iterms {
    $iterm connect $from
  }
  return $from
}

# Outputs on the forwarded clocks must hold past the clock at the pad:
# egress data 1 ns past eg_clk, which leaves on their own clk_bus edge, and
# the history bus 0 ns past hs_clk, which leaves the pad about 9 ns after
# clk_core at slow. Hold repair left the nets into the pads alone in every
# session, so each pad pin gets a chain of delay cells (0.27 ns each at
# fast, 0.6 ns at slow) against setup slack of 5.5 ns or more at slow.
# The misses before were 1.13 ns (eg_sof), 0.76 ns (hs_data, hs_addr) and
# 1.09 ns (the hs_data output enables, one register over a strong buffer
# tree), all at fast. With the channels between the copy units kept free,
# five cells left eg_valid 0.19 ns short, so the egress pins get six. Where a scan mux feeds the pad, the chain goes on its
# functional input, since the SPI chain's tail leaves on a falling edge
# with half a shift period to the pad.
set ::HOLD_CELL     sg13g2_dlygate4sd3_1
set ::OUTPUT_DELAYS {
  {u_pad_eg_data* u_pad_eg_valid u_pad_eg_sof u_pad_eg_eof}          c2p    6
  {u_pad_hs_addr* u_pad_hs_data* u_pad_hs_ce_n u_pad_hs_we_n u_pad_hs_oe_n} c2p  4
  {u_pad_hs_data*}                                                   c2p_en 5
}

proc delay_outputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach {patterns pin cells} $::OUTPUT_DELAYS {
    set masters [lrepeat $cells $::HOLD_CELL]
    set pads 0
    foreach inst [$block getInsts] {
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set match 1
        }
      }
      if {!$match} continue
      set iterm [$inst findITerm $pin]
      set driver [[net_driver [$iterm getNet]] getInst]
      if {[string match scan_mux_* [$driver getName]]} {
        set iterm [$driver findITerm A0]
      }
      cell_chain [$iterm getNet] [list $iterm] $masters output_hold_$count
      incr count
      incr pads
    }
    puts "outputs: $pads pins $pin delayed by $cells cells"
  }
}

# hs_data is launched by the external SRAM on hs_clk, which leaves the pad
# about 9 ns after clk_core at slow, and is captured on the next clk_bus
# edge, which reaches the capture registers after about 4 ns. Their clock
# is taken 1.5 ns later (0.6 ns at fast) through two delay cells; hold on
# hs_data has over 3 ns to spare, and the registers feed the spill engine
# at the bus clock's full period. The delay cells drive one buffer for
# each group of up to eight registers, the Liberty fanout limit.
set ::CAPTURE_REGISTERS {u_core.u_spill.bus_rdata*_reg}
set ::CAPTURE_DELAY     {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
set ::CAPTURE_BUFFER    sg13g2_buf_8
set ::CAPTURE_FANOUT    8

proc delay_capture_clocks {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $::CAPTURE_REGISTERS [$inst getName]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  set net [[lindex $pins 0] getNet]
  set delayed [cell_chain $net $pins $::CAPTURE_DELAY capture_clkdly]

  set located {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $iterm $x]
  }
  set located [lsort -integer -index 1 $located]
  set groups [expr {int(ceil(double([llength $pins]) / $::CAPTURE_FANOUT))}]
  set size [expr {int(ceil(double([llength $pins]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $located [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
    cell_chain $delayed $members [list $::CAPTURE_BUFFER] capture_clkbuf_$group
  }
  puts "capture registers: [llength $pins] clocked through [llength $::CAPTURE_DELAY] delay cells\
    and $groups buffers from [$net getName]"
}

# The ingress root gate's enable register is an ig_clk port register (it
# samples ig_hold) on the ungated branch, so it was clocked 0.61 ns ahead of
# the others at slow, outside the port window. One delay cell on its clock
# brings it to their mean.
set ::EARLY_PORT_REGISTERS {u_core.ig_enable_reg}

proc delay_early_port_registers {} {
  set block [ord::get_db_block]
  set index 0
  foreach name $::EARLY_PORT_REGISTERS {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_error "no port register $name"
    }
    set iterm [$inst findITerm CLK]
    cell_chain [$iterm getNet] [list $iterm] [list $::HOLD_CELL] port_clkdly_$index
    incr index
  }
  puts "port registers: $index clocks delayed by one cell"
}


# The sign-off holds every register on a port path within 3% of the period
# of its clock's mean arrival. The ig_clk and clk_bus trees reach their
# registers through root gates, synthesis gates and the register trees at
# different depths: at slow the ungated ig_clk registers came 0.83 ns ahead
# of the mean of the port registers and the egress registers 0.67 ns ahead
# on clk_bus (run chip-final-3). Each leaf whose registers lie more than
# half a delay cell ahead of the clock's median arrival gets delay cells
# in front of their clock pins. The capture registers keep their offset.
set ::PORT_BALANCE_CLOCKS {ig_clk clk_bus}

# The shortest delay cell, about 0.3 ns at slow: with the 0.66 ns cell the
# egress registers, 0.3 ns ahead at this stage, were left alone and came
# 0.57 ns ahead of clk_bus's mean after routing (run chip-final-4).
set ::PORT_BALANCE_CELL sg13g2_dlygate4sd1_1
set ::PORT_BALANCE_STEP 0.30

proc balance_port_clocks {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set step $::PORT_BALANCE_STEP
  foreach clock $::PORT_BALANCE_CLOCKS {
    set leaves [dict create]
    set arrivals {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
      if {[string match $::CAPTURE_REGISTERS [$inst getName]]} continue
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
      set pin [get_pins -quiet [$inst getName]/CLK]
      if {[llength $pin] == 0 || [get_name [get_property $pin clocks]] ne $clock} continue
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      dict lappend leaves [$net getName] [list $iterm $arrival]
    }
    if {[llength $arrivals] == 0} {
      flow_error "no registers on clock $clock"
    }
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set delayed 0
    set index 0
    dict for {name members} $leaves {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
      }
      set mean [expr {$sum / [llength $members]}]
      set cells [expr {int(round(($median - $mean) / $step))}]
      if {$cells < 1} continue
      cell_chain [$block findNet $name] [lmap member $members {lindex $member 0}] \
        [lrepeat $cells $::PORT_BALANCE_CELL] port_balance_${clock}_$index
      incr delayed [llength $members]
      incr index
    }
    puts [format "port balance: %s median %.2f ns, %d registers on %d leaves delayed" \
      $clock $median $delayed $index]
  }
}

proc cts_after_tree {} {
  foreach gate $::root_gates {
    $gate setPlacementStatus PLACED
  }
  hang_srams
  buffer_copy_clocks
  buffer_forwarded_clocks
  delay_outputs
  delay_capture_clocks
  delay_early_port_registers

  # The always-on tree in the root region is not delayed to the gated trees'
  # arrival. Delayed by four cells (3.1 ns), the engine reset launched at
  # 5.5 ns and its recovery into the gated registers across the die missed
  # by 2.7 ns at slow. The enable paths into the region have a period less
  # the gated insertion delay, as the gating unit is specified.

  # A gate whose few registers lie far apart gets one leaf across them: six
  # reorder bank registers over 500 um came out at 398 ps of clock slew at
  # typ, against 150. Clock nets longer than the flow's own span get
  # buffers. The chains above are already buffered to that span, and the
  # buffers that repair put into them are taken out again: repair put four more buffers into slot 3's SRAM chain, its
  # clock came 0.85 ns after the crossbar registers that capture its read
  # data, and setup missed by 0.062 ns (run chip-final-4).
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::CLOCK_SPAN_UM
  unbuffer_chains
  remove_idle_buffers
  balance_port_clocks
}

proc unbuffer_chains {} {
  set block [ord::get_db_block]
  set extra {}
  set nets $::chain_nets
  while {[llength $nets] > 0} {
    set next {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $::chain_cells || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend extra [$inst getName]
        lappend next [[[$inst findITerm X] getNet] getName]
      }
    }
    set nets $next
  }
  foreach name $extra {
    set inst   [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  puts "chain buffers from the clock net repair removed: [llength $extra]"
}

# Buffers whose output drives nothing, left on the trunk by the clock net
# repair, switch with the clock all the same (0.10 mW in idle, run
# chip-final-3).
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          incr removed
          set found 1
        }
      }
    }
  }
  puts "idle buffers removed: $removed"
}
