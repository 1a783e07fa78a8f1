# -----------------------------------------------------------------------------
# own_utilization_bad.tcl
# Chip database with four SRAMs removed
# -----------------------------------------------------------------------------

# openroad -exit tests/cases/own_utilization_bad.tcl, with GOOD_DB and
# BAD_DB set. Four of the twelve SRAMs (0.6 mm2 of 5.3) go, so the chip
# falls about 11 points below its utilization target.

read_db $::env(GOOD_DB)
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
if {[llength $srams] < 4} {
  error "only [llength $srams] SRAMs found"
}
foreach inst [lrange $srams 0 3] {
  puts "removed [$inst getName]"
  odb::dbInst_destroy $inst
}
write_db $::env(BAD_DB)
