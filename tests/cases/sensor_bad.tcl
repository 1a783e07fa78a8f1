# -----------------------------------------------------------------------------
# sensor_bad.tcl
# Final chip with the sensor broken on purpose
# -----------------------------------------------------------------------------

# openroad -exit tests/cases/sensor_bad.tcl, with FINAL_DB, MOVED_DB and
# BROKEN_DB set. MOVED_DB must fail sensor and sensor_orient, BROKEN_DB
# sensor_ring, sensor_pads, avdd_port, avdd_resistance and aout_joined while
# it still passes sensor, sensor_orient and avss_port.

read_db $::env(FINAL_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set sensor [$block findInst u_core.u_sensor]
set home   [$sensor getLocation]

# ---- Moved ------------------------------------------------------------------

# 40 um west and mirrored, so the digital pins face east
$sensor setPlacementStatus PLACED
$sensor setOrient MY
$sensor setLocation [expr {[lindex $home 0] - 40 * $dbu}] [lindex $home 1]
$sensor setPlacementStatus FIRM
write_db $::env(MOVED_DB)

$sensor setPlacementStatus PLACED
$sensor setOrient R0
$sensor setLocation {*}$home
$sensor setPlacementStatus FIRM

# ---- Broken -----------------------------------------------------------------

set body [$sensor getBBox]

# a standard cell in the west part of the ring
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [string match sg13g2_buf_* [$master getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$body xMin] - 15 * $dbu}] [expr {[$body yMin] + 50 * $dbu}]
    puts "moved [$inst getName] into the ring"
    break
  }
}

# the avdd supply left without its wire
foreach swire [[[$sensor findITerm avdd] getNet] getSWires] {
  odb::dbSWire_destroy $swire
}

# the observe pad swapped with the westernmost pad of the south side
set west  ""
set die_y [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] - $die_y > 320 * $dbu} continue
  if {$west eq "" || [$box xMin] < [[$west getBBox] xMin]} {
    set west $inst
  }
}
set aout  [$block findInst u_pad_sens_aout]
set place [$aout getLocation]
$aout setPlacementStatus PLACED
$west setPlacementStatus PLACED
$aout setLocation {*}[$west getLocation]
$west setLocation {*}$place
puts "swapped [$aout getName] with [$west getName]"

write_db $::env(BROKEN_DB)
