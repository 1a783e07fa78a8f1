# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to the slow-corner cells
# -----------------------------------------------------------------------------

# ---- Settings ---------------------------------------------------------------

set LEVEL      $::env(LEVEL)
set FLOW_DIR   [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/$LEVEL"}]
set REPORT_DIR $FLOW_DIR/reports
set WORK_DIR   $FLOW_DIR/synth
file mkdir $REPORT_DIR $WORK_DIR

set CELL_LIB   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set DONT_USE   {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*
  sg13g2_sdf* sg13g2_dl* sg13g2_IOPad*
}

# defaults that a level's config may leave out
set TOP              ""
set SYNTH_SKIP_FILES {}
set SYNTH_BLACKBOXES {}
set SYNTH_LIBS       {}
set SYNTH_DONT_USE   {}

source flow/$LEVEL/config.tcl
lappend DONT_USE {*}$SYNTH_DONT_USE

proc design_entry {key} {
  global DESIGN_JSON
  return [exec python3 scripts/flow_design.py $DESIGN_JSON $key]
}

if {$TOP eq ""} {
  set TOP [design_entry top]
}
set period_ps [expr {round(1000 * [lindex [design_entry clocks] 1])}]

# ---- Read -------------------------------------------------------------------

# Kit cells and black boxes first, so the RTL can instantiate them.
yosys read_liberty -lib $CELL_LIB
foreach lib $SYNTH_LIBS {
  yosys read_liberty -lib $lib
}

set files {}
foreach file [design_entry files] {
  set skip 0
  foreach pattern $SYNTH_SKIP_FILES {
    if {[string match $pattern $file]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend files $file
  }
}
set slang_options {}
foreach module $SYNTH_BLACKBOXES {
  lappend slang_options --blackboxed-module $module
}
yosys read_slang --top $TOP {*}$slang_options {*}$files
yosys hierarchy -check -top $TOP

# Black boxes as port stubs, for the netlist checks ahead of their views
if {[llength $SYNTH_BLACKBOXES] > 0} {
  yosys select {*}[lmap module $SYNTH_BLACKBOXES {string cat = $module}]
  yosys write_verilog -noattr -blackboxes -selected $FLOW_DIR/1_synth_blackboxes.v.tmp
  yosys select -clear
  file rename -force $FLOW_DIR/1_synth_blackboxes.v.tmp $FLOW_DIR/1_synth_blackboxes.v
}

# ---- Generic synthesis ------------------------------------------------------

# Register arrays become single registers before the memory passes can
# merge their entries into wider words under new names, and state machines
# keep the RTL's encoding, so every register keeps its RTL name. A read
# past the end of an array is undefined, as in the RTL.
yosys proc
yosys flatten
yosys memory_map
yosys setundef -undriven -undef
yosys synth -top $TOP -flatten -nofsm -run :fine

# The later passes keep don't-care start values. Without -keepdc they merge
# flops of equal next state and tie a flop that only ever loads one value to
# that constant, which leaves RTL registers with no partner in the netlist.
yosys opt -full -keepdc
yosys memory_map
yosys opt -full -keepdc
yosys techmap
yosys opt -fast -keepdc

# ---- Clock gates ------------------------------------------------------------

# One gate for every enable of at least four flops. Scan insertion joins the
# gate's test enable to the scan enable; until then it is held low.
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
yosys opt -fast -purge -keepdc

# ---- Registers --------------------------------------------------------------

# Registers are named after the RTL signal they hold, so that equivalence
# and the reports follow the RTL.
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*
set dont_use_options {}
foreach cell $DONT_USE {
  lappend dont_use_options -dont_use $cell
}
yosys dfflibmap -liberty $CELL_LIB {*}$dont_use_options
yosys opt -purge

# ---- Logic mapping ----------------------------------------------------------

# Delay mapping with area recovery; ABC's default script gives slow logic here.
set abc_script $WORK_DIR/abc.script
set channel [open $abc_script w]
puts $channel "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $channel
set abc_constraints $WORK_DIR/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $channel

yosys abc -D $period_ps -liberty $CELL_LIB -constr $abc_constraints -script $abc_script {*}$dont_use_options
yosys opt_clean

# ---- Clean-up ---------------------------------------------------------------

yosys setundef -zero
yosys splitnets
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge
yosys check -assert

# The block's own constants arrive as parameters of its instances, which
# the netlist readers of the later stages reject.
foreach module $SYNTH_BLACKBOXES {
  yosys tee -q -o $WORK_DIR/$module.il dump t:$module
  set names [regexp -all -inline -line {^\s*parameter \\(\S+)} [read [set channel [open $WORK_DIR/$module.il]]]]
  close $channel
  foreach {line name} $names {
    yosys setparam -unset $name t:$module
  }
}

# ---- Reports and netlist ----------------------------------------------------

yosys tee -q -o $REPORT_DIR/synth_stat.txt stat -liberty $CELL_LIB
yosys tee -q -o $WORK_DIR/stat.json stat -json
exec python3 scripts/flow_cells.py $WORK_DIR/stat.json $REPORT_DIR/synth_cells.txt

yosys write_verilog -noexpr -noattr -nohex -nodec $FLOW_DIR/1_synth.v.tmp
file rename -force $FLOW_DIR/1_synth.v.tmp $FLOW_DIR/1_synth.v
