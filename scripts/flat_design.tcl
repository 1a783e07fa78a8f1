# -----------------------------------------------------------------------------
# flat_design.tcl
# Flat netlists, parasitics and one mode in sta
# -----------------------------------------------------------------------------

# Sourced by flat_timing.tcl, clock_skew.tcl and idle_power.tcl, with the
# FLAT_* settings in the environment (mk/own_checks.mk).

# ---- Results ----------------------------------------------------------------

set ::failures 0

proc result {good name text} {
  puts [format "%-4s  %-22s %s" [expr {$good ? "PASS" : "FAIL"}] $name $text]
  if {!$good} {
    incr ::failures
  }
}

# A failure to load ends the session with a FAIL line and a non-zero exit,
# printed after any captured tool output.
proc stop {name text} {
  if {$::capturing} {
    puts -nonewline [sta::redirect_string_end]
  }
  result 0 $name $text
  exit 1
}

proc setting {name {optional 0}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {!$optional} {
    stop setting "$name is not set"
  }
  return ""
}

proc need_file {path} {
  if {![file isfile $path]} {
    stop input "$path missing"
  }
  return $path
}

# Run a script and return the tool's messages, echoed unless quiet; stop on
# an error or on any of the given patterns.
set ::capturing 0

proc checked {name script {patterns {}} {quiet 0}} {
  sta::redirect_string_begin
  set ::capturing 1
  set failed [catch {uplevel 1 $script} message]
  set ::capturing 0
  set text [sta::redirect_string_end]
  if {!$quiet} {
    puts -nonewline $text
  }
  if {$failed} {
    stop $name $message
  }
  foreach pattern $patterns {
    set lines [regexp -all -line -inline $pattern $text]
    if {[llength $lines] > 0} {
      stop $name "[llength $lines] messages such as: [lindex $lines 0]"
    }
  }
  return $text
}

# ---- Settings ---------------------------------------------------------------

set level   [setting FLAT_LEVEL]
set corner  [setting FLAT_CORNER]
set mode    [setting FLAT_MODE]
set netlist [setting FLAT_NETLIST]
set reports [setting FLAT_REPORTS]
file mkdir $reports

# A % in a SPEF name stands for the corner. Each hardened block read as a
# netlist comes as its module, netlist and SPEF; an empty SPEF reads none.
set spef    [string map [list % $corner] [setting FLAT_SPEF 1]]
set blocks  [setting FLAT_BLOCKS 1]

# Tcl run after the SDC, for the bad-input cases
set extra   [setting FLAT_EXTRA 1]

array set CORNER_NAME {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
if {![info exists CORNER_NAME($corner)]} {
  stop setting "corner $corner is none of [array names CORNER_NAME]"
}

# The level's config gives the top, the SDC of each mode and the macro views.
array set EXTRA_LIBS {slow {} typ {} fast {}}
if {[catch {source [need_file flow/$level/config.tcl]} message]} {
  stop config "flow/$level/config.tcl: $message"
}
if {![info exists SDC($mode)]} {
  stop setting "flow/$level/config.tcl has no SDC for mode $mode"
}

# ---- Libraries --------------------------------------------------------------

# The standard cells come from the flow's platform copy of the kit's
# Liberty, as every stage reads them. The kit's own later revision times
# the copy unit about 30 ps slower.
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$CORNER_NAME($corner).lib]

# A block read as a netlist must not come in as its timing view as well.
set block_modules {}
foreach {module block_netlist block_spef} $blocks {
  lappend block_modules $module
}
foreach lib $EXTRA_LIBS($corner) {
  set view 0
  foreach module $block_modules {
    if {[string match ${module}_* [file tail $lib]]} {
      set view 1
    }
  }
  if {!$view} {
    lappend libraries $lib
  }
}
foreach lib $libraries {
  checked liberty {read_liberty [need_file $lib]}
}

# ---- Netlists ---------------------------------------------------------------

checked netlist {read_verilog [need_file $netlist]}
foreach {module block_netlist block_spef} $blocks {
  checked netlist {read_verilog [need_file $block_netlist]}
}

# The pad ring's corners, fillers and bond pads have no timing view. They
# link as black boxes, and any other module that is missing stops the run.
set physical {}
foreach name {PAD_CORNER PAD_FILLERS BOND_PAD} {
  if {[info exists $name]} {
    lappend physical {*}[set $name]
  }
}
set text [checked link {link_design $TOP}]
foreach {line module} [regexp -all -line -inline {^.*module (\S+) not found.*$} $text] {
  if {$module ni $physical} {
    stop link $line
  }
}

set instances {}
foreach {module block_netlist block_spef} $blocks {
  set found [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
  if {[llength $found] == 0} {
    stop link "no instance of $module in $TOP"
  }
  foreach inst $found {
    lappend instances [list $module [get_full_name $inst] [string map [list % $corner] $block_spef]]
  }
}

# ---- Parasitics -------------------------------------------------------------

# Parasitics go in ahead of the SDC, whose port budgets take the mean clock
# arrival from them, and once only: a SPEF read twice adds its wire
# capacitance again in the power figures. A SPEF that names a net or pin
# the netlist lacks belongs to another run.
set spef_misses {^.*(?:not found|no net|no pin|unknown).*$}
if {$spef ne ""} {
  checked parasitics {read_spef [need_file $spef]} [list $spef_misses]
}
foreach entry $instances {
  lassign $entry module path block_spef
  if {$block_spef ne ""} {
    checked parasitics {read_spef -path $path [need_file $block_spef]} [list $spef_misses]
  }
}

# ---- Constraints ------------------------------------------------------------

# Port budgets in the SDC count from the built tree's mean arrival, and
# signoff times every clock propagated, the shift mode's too.
set ::clock_tree_built 1

# The chip's SDC disables the copy unit view's clk to scan_in arc on the
# block instances. Read flat, they are hierarchical and have no such arc,
# and the scan flops' own CLK to SCD arcs, which the SDC disables as well,
# stand for it, so instances that are hierarchical are dropped here.
rename set_disable_timing flat_set_disable_timing
proc set_disable_timing {args} {
  set objects [lindex $args end]
  set kept {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Instance" && [get_property $object is_hierarchical]} {
      puts "flat: set_disable_timing [join [lrange $args 0 end-1]] left out on [get_full_name $object]"
    } else {
      lappend kept $object
    }
  }
  if {[llength $kept] > 0 || [llength $objects] == 0} {
    flat_set_disable_timing {*}[lrange $args 0 end-1] $kept
  }
}

foreach file $SDC($mode) {
  checked sdc {read_sdc [need_file $file]} {{^.*(?:not found|matched no|no matches|no valid objects).*$}}
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {$extra ne ""} {
  puts "extra: $extra"
  source [need_file $extra]
}

# ---- Annotation -------------------------------------------------------------

# A driver whose net reaches no load (a clock tree's dummy loads, an unused
# input) needs no parasitics.
proc drives_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set found 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set found 1
      }
    }
    $edges finish
  }
  return $found
}

# A port's net that joins only the port, its pad cell's pad pin and the bond
# pad runs in their own metal, so extraction writes it no wire.
proc pad_net {name} {
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {[llength $net] != 1 || [llength [get_ports -quiet [get_full_name $net]]] != 1} {
    return 0
  }
  set pads 0
  foreach other [get_pins -quiet -of_objects $net] {
    set cell [get_property [get_cells -of_objects $other] ref_name]
    if {!([string match sg13g2_IOPad* $cell] || [string match bondpad_* $cell]) || [get_property $other lib_pin_name] ne "pad"} {
      return 0
    }
    incr pads
  }
  return [expr {$pads > 0}]
}

# Every driver with a load must carry parasitics, inside the blocks too.
proc check_annotation {} {
  global spef instances reports
  set text [checked parasitics {report_parasitic_annotation -report_unannotated} {} 1]
  set file [open $reports/parasitics.rpt w]
  puts $file $text
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop parasitics "no count of unannotated drivers in report_parasitic_annotation"
  }
  set missing {}
  set pad_nets 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    if {$section eq "unannotated" && [string match " *" $line] && [drives_load [string trim $line]]} {
      if {[pad_net [string trim $line]]} {
        incr pad_nets
      } else {
        lappend missing [string trim $line]
      }
    }
  }
  if {$pad_nets > 0} {
    puts "parasitics: $pad_nets port nets joined inside their pad cells, without wires"
  }
  set blocks_read [llength [lsearch -all -index 2 -not -exact $instances ""]]
  result [expr {$spef ne "" && [llength $missing] == 0 && $partial == 0 && $blocks_read == [llength $instances]}] parasitics \
    [format "%s, %d of %d block instances with their own SPEF, %d loaded drivers unannotated%s, %d in part" \
       [expr {$spef ne "" ? [file tail $spef] : "no SPEF for the top"}] \
       $blocks_read [llength $instances] [llength $missing] \
       [expr {[llength $missing] ? " (first [lindex $missing 0])" : ""}] $partial]
}
