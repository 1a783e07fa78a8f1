# -----------------------------------------------------------------------------
# handoff.tcl
# Chip netlist with supply pins for the hand-off
# -----------------------------------------------------------------------------

source flow/common.tcl

set netlist $::env(HANDOFF_NETLIST)

read_corners slow
read_db $FLOW_DIR/6_final.odb

# Fill and other cells without a timing view are left out, as in the
# flow's own netlist, so both netlists hold the same instances.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || ([$master isCore] && [sta::find_liberty_cell [$master getName]] eq "")} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical_only $netlist.tmp
file rename -force $netlist.tmp $netlist
