# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair against it
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/hold_guard.tcl

read_corners $MAIN_CORNERS
read_db $FLOW_DIR/4_place.odb
set_parasitic_estimates
set_dont_use [concat $DONT_USE $HOLD_DONT_USE]

set main_mode [lindex $FLOW_MODES 0]
read_flow_sdc $main_mode

# The level's part may define cts_before_tree (sinks kept off the tree, gates
# moved to the root), cts_after_tree (pins hung on the built tree) and
# cts_before_repair (clocks and latencies that need the tree).
if {[file exists flow/$LEVEL/cts.tcl]} {
  source flow/$LEVEL/cts.tcl
}

# ---- Tie cells --------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, and the reset pins of
# flops without a reset hang on it by the hundred, far beyond the slew
# limit. The loads are taken in a snake over 20 um row bands, and each run
# of eight gets a tie cell of its own at its centre. A net must not share
# its cell's name, or the parasitics reader takes its nodes for pins.
proc split_tie_nets {master_name port size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set band [expr {20 * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      set row [expr {$y / $band}]
      lappend loads [list $iterm $row [expr {$row % 2 ? -$x : $x}] $x $y]
    }
    if {[llength $loads] <= $size} continue
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set run [lrange $loads $first [expr {$first + $size - 1}]]
      set name [$inst getName]_$count
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $tie_net
      set sum_x 0
      set sum_y 0
      foreach entry $run {
        lassign $entry iterm row key x y
        $iterm disconnect
        $iterm connect $tie_net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
      $tie setPlacementStatus PLACED
      incr count
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "ties: $master_name split into $count cells of at most $size loads"
}

split_tie_nets sg13g2_tiehi L_HI 8
split_tie_nets sg13g2_tielo L_LO 8

# ---- Clock tree -------------------------------------------------------------

# The tree builder clones a clock gater whose loads lie apart, and takes a
# clock mux for one; it stops on a dont_touch cell. A clone of one of the
# level's KEEP_CELLS is merged back into it after the tree.
proc merge_kept_clones {} {
  global KEEP_CELLS
  set block [ord::get_db_block]
  foreach name $KEEP_CELLS {
    set keep [$block findInst $name]
    set keep_net ""
    foreach iterm [$keep getITerms] {
      if {[$iterm isOutputSignal]} {
        set keep_net [$iterm getNet]
      }
    }
    foreach inst [$block getInsts] {
      if {![string match "clone_*_$name" [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          $load disconnect
          $load connect $keep_net
        }
        foreach bterm [$net getBTerms] {
          $bterm disconnect
          $bterm connect $keep_net
        }
      }
      puts "clone [$inst getName] merged into $name"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

level_hook cts_before_tree

repair_clock_inverters
clock_tree_synthesis \
  -buf_list $CTS_BUFFERS \
  -root_buf $CTS_ROOT_BUFFER \
  -sink_clustering_enable \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -distance_between_buffers $CTS_BUF_DISTANCE \
  -repair_clock_nets
merge_kept_clones

level_hook cts_after_tree

estimate_parasitics -placement
detailed_placement

# ---- Constraints against the tree -------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the SDC
# takes from the built tree once clock_tree_built is set.
set ::clock_tree_built 1
read_flow_sdc $main_mode
level_hook cts_before_repair
estimate_parasitics -placement

write_report $REPORT_DIR/cts_tree.rpt {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_min_period
  report_slack_lines
}

# ---- Timing repair ----------------------------------------------------------

repair_design -match_cell_footprint
repair_setup
if {$MAIN_CORNERS eq {slow fast}} {
  repair_timing -hold -hold_margin $HOLD_MARGIN -match_cell_footprint
} else {
  write_setup_critical
}

detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_macros
check_constrained cts $main_mode

write_stage $FLOW_DIR/5_1_cts.odb
