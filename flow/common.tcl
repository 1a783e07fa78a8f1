# -----------------------------------------------------------------------------
# common.tcl
# Settings and checks shared by the OpenROAD stages
# -----------------------------------------------------------------------------

# ---- Level and platform -----------------------------------------------------

set LEVEL        $::env(LEVEL)
set FLOW_DIR     [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/$LEVEL"}]
set THREADS      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set REPORT_DIR   $FLOW_DIR/reports

set TECH_LEF     $PLATFORM_DIR/lef/sg13g2_tech.lef
set CELL_LEF     $PLATFORM_DIR/lef/sg13g2_stdcell.lef

# corner name by role
array set CORNER_NAME {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

# The fanout limit of 8 makes repair string buffers in chains, and with
# sg13g2_buf_1 such a chain cost 0.3 ns more on the copy unit's worst path.
set DONT_USE {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_1
}

# Hold repair after the tree takes the shortest delay cell. The longer ones
# (0.66 ns at slow) fixed a few picoseconds of hold on input ports and left
# them short of setup once the routed parasitics were read.
set HOLD_DONT_USE {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ---- Level settings ---------------------------------------------------------

# defaults that a level's config may leave out
set EXTRA_LEFS        {}
array set EXTRA_LIBS  {slow {} typ {} fast {}}
set EXTRA_GDS         {}
set MACRO_ORIENTS     {R0 MX MY R180}
set ROW_HALO          {}
set PIN_LAYERS        {Metal2 Metal3}
set SCAN_ENABLE       ""
set SCAN_CHAINS       {}
set SCAN_EXCLUDE      {}
set SCAN_SYNC_FIRST   {}
set FLOW_FREE_PORTS   {}
set FLOW_BUFFERED_PORTS {}
set PAD_BUFFERS       {}
set PAD_BUFFER        sg13g2_buf_8
set BLOCK_VIEWS       {}
set PLACE_TIMING_DRIVEN 1
array set UNTIMED_ENDPOINTS {}
set PLACE_DENSITY     0.60
set SETUP_MARGIN      0.0
set HOLD_MARGIN       0.0
set KEEP_CELLS        {}
set PLACE_HOLD_REPAIR 1

# Corners of the main session after the tree, and those loaded together in
# each further session of hold repair and reports, joined by '+'. The main
# session repairs hold only with both corners loaded.
set MAIN_CORNERS      {slow fast}
set SESSION_CORNERS   {slow+fast}

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most eight sinks. With buffers 100 um apart, the root of a gated branch
# drove 16 subtrees; at 50 um every branch point gets its own buffer.
set CTS_BUFFERS                {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set CTS_ROOT_BUFFER            sg13g2_buf_8
set CTS_CLUSTER_SIZE           8
set CTS_CLUSTER_DIAMETER       60
set CTS_BUF_DISTANCE           50

# global routing capacity held back on each layer for the detailed router
set GRT_ADJUSTMENTS            {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set GRT_CONGESTION_ITERATIONS  50
set GRT_CEILING_LAYER          ""
set ANTENNA_DIODE              sg13g2_antennanp
set ANTENNA_ITERATIONS         5
set ANTENNA_MARGIN             10
set DRT_END_ITERATION          64
set DRT_ANTENNA_ROUNDS         3

# Plain fill only: decap cells break M1.b beside routed wires.
set FILL_CELLS                 {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set RCX_RULES                  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

source flow/$LEVEL/config.tcl
file mkdir $REPORT_DIR
set_thread_count $THREADS

# ---- Loading ----------------------------------------------------------------

# Liberty for the given corner roles: one corner each, slow first
proc read_corners {roles} {
  global CORNER_NAME PLATFORM_DIR EXTRA_LIBS
  set ::LOADED_CORNERS $roles
  if {[llength $roles] > 1} {
    define_corners {*}$roles
  }
  foreach role $roles {
    set corner_option [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
    read_liberty {*}$corner_option $PLATFORM_DIR/lib/sg13g2_stdcell_$CORNER_NAME($role).lib
    foreach lib $EXTRA_LIBS($role) {
      read_liberty {*}$corner_option $lib
    }
  }
}

# A single corner is loaded as the default one, without a name.
proc corner_option {role} {
  return [expr {[llength $::LOADED_CORNERS] > 1 ? [list -corner $role] : {}}]
}

proc read_lefs {} {
  global TECH_LEF CELL_LEF EXTRA_LEFS
  read_lef $TECH_LEF
  read_lef $CELL_LEF
  foreach lef $EXTRA_LEFS {
    read_lef $lef
  }
}

# A level with wire RC fitted to its own extraction takes it in place of
# the platform's. The platform's values hold Metal5 at 0.086 fF/um against
# 0.198 extracted, and cuts at 2 ohms against the LEF's 20.
proc set_parasitic_estimates {} {
  global PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER LEVEL
  if {[file exists flow/$LEVEL/layer_rc.tcl]} {
    source flow/$LEVEL/layer_rc.tcl
  } else {
    source $PLATFORM_DIR/setRC.tcl
  }
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

# The global router blocks its top layer over a macro wherever the macro
# obstructs the layer below, so over a hardened block that routes up to
# Metal4 it sees no Metal5 at all. A ceiling layer above the signal layers,
# with its whole capacity held back, keeps the top signal layer open there.
proc set_global_routing_layers {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_CEILING_LAYER GRT_ADJUSTMENTS
  set top [expr {$GRT_CEILING_LAYER ne "" ? $GRT_CEILING_LAYER : $MAX_ROUTING_LAYER}]
  set_routing_layers -signal $MIN_ROUTING_LAYER-$top
  set tech      [ord::get_db_tech]
  set min_level [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
  set max_level [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
  foreach {layer adjustment} $GRT_ADJUSTMENTS {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level >= $min_level && $level <= $max_level} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  if {$GRT_CEILING_LAYER ne ""} {
    set_global_routing_layer_adjustment $GRT_CEILING_LAYER 1.0
  }
}

# ---- Repair -----------------------------------------------------------------

# Setup repair may clone a driver. The level's KEEP_CELLS are held for it
# alone, since a dont_touch cell also stops buffering of every net that it
# reads.
proc keep_cells {hold} {
  global KEEP_CELLS
  if {[llength $KEEP_CELLS] == 0} {
    return
  }
  if {$hold} {
    set_dont_touch [get_cells $KEEP_CELLS]
  } else {
    unset_dont_touch [get_cells $KEEP_CELLS]
  }
}

proc repair_setup {} {
  global SETUP_MARGIN
  keep_cells 1
  repair_timing -setup -setup_margin $SETUP_MARGIN -match_cell_footprint
  keep_cells 0
}

# ---- Constraints ------------------------------------------------------------

# A mode's SDC with the test controls freed: a port under case analysis gets
# neither port buffers nor a buffer tree, and scan paths need repair too.
proc read_flow_sdc {mode} {
  global FLOW_FREE_PORTS
  read_mode_sdc $mode
  foreach port $FLOW_FREE_PORTS {
    unset_case_analysis [get_ports $port]
    set_input_delay 0.0 -clock [lindex [all_clocks] 0] [get_ports $port]
  }
}

# worst and total negative slack by corner
proc report_slack_lines {} {
  foreach {role min_max} {slow max slow min fast max fast min} {
    if {$role ni $::LOADED_CORNERS} continue
    set corner [corner_option $role]
    puts [format "%-5s %-4s worst slack %8.3f  total negative %9.3f" $role $min_max \
      [sta::worst_slack {*}$corner -$min_max] [sta::total_negative_slack {*}$corner -$min_max]]
  }
}

# Read a mode's SDC and fail on any object that it names and that is missing.
proc read_mode_sdc {mode} {
  global SDC
  sta::redirect_string_begin
  set failed [catch {
    foreach file $SDC($mode) {
      read_sdc $file
    }
  } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    flow_error "SDC of mode $mode: $message"
  }
  set misses [regexp -all -line -inline {^.*(?:not found|matched no|no matches|no valid objects).*$} $text]
  if {[llength $misses] > 0} {
    flow_error "SDC of mode $mode names objects that do not exist:\n[join $misses \n]"
  }
}

# Fail on unconstrained endpoints and unclocked registers. The ports that
# the level lists in UNTIMED_ENDPOINTS(mode) are left out of the endpoint
# lists: OpenSTA lists forwarded clock ports and analog pads whatever the
# SDC says about them. Without arcs through a black box, endpoints behind
# it can't be judged: such a netlist is checked with endpoints 0.
proc check_constrained {tag mode {endpoints 1}} {
  global REPORT_DIR UNTIMED_ENDPOINTS
  set file $REPORT_DIR/${tag}_check_setup.rpt
  sta::redirect_file_begin $file
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  sta::redirect_file_end
  set untimed [expr {[info exists UNTIMED_ENDPOINTS($mode)] ? $UNTIMED_ENDPOINTS($mode) : {}}]
  set kept   {}
  set header ""
  foreach line [split [read_file $file] \n] {
    if {[regexp {unconstrained endpoints} $line]} {
      set header $line
      continue
    }
    if {$header ne "" && [string match "  *" $line]} {
      set name [string trim $line]
      set listed 0
      foreach pattern $untimed {
        if {[string match $pattern $name]} {
          set listed 1
        }
      }
      if {!$listed && $endpoints} {
        lappend kept "  unconstrained endpoint: $name"
      }
      continue
    }
    set header ""
    lappend kept $line
  }
  set text [string trim [join $kept \n]]
  if {$text ne ""} {
    puts $text
    flow_error "timing setup of $tag is incomplete (see $file)"
  }
}

# ---- Layout checks ----------------------------------------------------------

# Each macro placed, inside the core, on the grid, unturned and clear of the others.
proc check_macros {} {
  global MACRO_ORIENTS
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni $MACRO_ORIENTS} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance joined to a supply net.
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_error "[llength $faults] supply pins unconnected:\n[join [lrange $faults 0 49] \n]"
  }
  puts "supply pins: all connected"
}

# ---- Helpers ----------------------------------------------------------------

# A level's stage part may define procs that the stage driver calls at set
# points, for example cts_after_tree; a missing one is skipped.
proc level_hook {name} {
  if {[llength [info procs ::$name]] > 0} {
    puts "hook: $name"
    uplevel #0 $name
  }
}

# Stage reports: one file each, echoed to the log
proc write_report {path script} {
  sta::redirect_file_begin $path
  uplevel 1 $script
  sta::redirect_file_end
  puts [read_file $path]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Write the stage database through a temporary name, so a failed stage leaves none.
proc write_stage {path} {
  write_db $path.tmp
  file rename -force $path.tmp $path
}
