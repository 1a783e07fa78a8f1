# -----------------------------------------------------------------------------
# scan_netlist.tcl
# Netlist of a placed database for the scan flush
# -----------------------------------------------------------------------------

read_db $::env(SCAN_DB)

# fillers and decaps have no function and no model
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
