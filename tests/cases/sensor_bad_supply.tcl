# -----------------------------------------------------------------------------
# sensor_bad_supply.tcl
# Sensor supply straps broken on purpose
# -----------------------------------------------------------------------------

# openroad -exit tests/cases/sensor_bad_supply.tcl, with FINAL_DB, SUPPLY_CASE
# and SUPPLY_DB set. SUPPLY_CASE narrow takes the avdd strap down to 1 um in
# the ring's corridor, which must fail avdd_resistance and avdd_width and
# still pass avdd_port. SUPPLY_CASE padres joins each strap to the padres pin
# of its pad, avdd by net and wire, avss by wire alone, and both must fail
# their port item.

read_db $::env(FINAL_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set sensor [$block findInst u_core.u_sensor]
set metal2 [[ord::get_db_tech] findLayer Metal2]

proc in_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

switch $::env(SUPPLY_CASE) {
  narrow {
    # Each shape that reaches into the ring keeps its part below the ring
    # and is 1 um wide above it, on the pin's centre line.
    set pin     [[$sensor findITerm avdd] getBBox]
    set middle  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set ring_y0 [expr {[[$sensor getBBox] yMin] - [in_dbu 30]}]
    set net     [[$sensor findITerm avdd] getNet]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] <= $ring_y0} continue
        if {[$box isVia]} {
          odb::dbSBox_destroy $box
          continue
        }
        set layer [$box getTechLayer]
        set type  [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbSBox_destroy $box
        if {$y0 < $ring_y0} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $ring_y0 $type
        }
        odb::dbSBox_create $swire $layer [expr {$middle - [in_dbu 0.5]}] [expr {max($y0, $ring_y0)}] \
          [expr {$middle + [in_dbu 0.5]}] $y1 $type
        puts "narrowed [$net getName] on [$layer getName] from $y0 to $y1"
      }
    }
  }
  padres {
    # A 0.5 um Metal2 wire from the top of padres into the strap over the
    # core-side port, 40 um into the pad
    foreach {pin join} {avdd 1 avss 0} {
      set net    [[$sensor findITerm $pin] getNet]
      set pad    [$block findInst u_pad_sens_$pin]
      set padres [$pad findITerm padres]
      set top    [[$pad getBBox] yMax]
      set right  [[$padres getBBox] xMax]
      set swire  [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $metal2 [expr {$right - [in_dbu 0.5]}] $top $right [expr {$top + [in_dbu 1.5]}] IOWIRE
      odb::dbSBox_create $swire $metal2 [expr {[[$pad getBBox] xMin] + [in_dbu 40]}] [expr {$top + [in_dbu 1]}] \
        $right [expr {$top + [in_dbu 1.5]}] IOWIRE
      if {$join} {
        $padres connect $net
      }
      puts "wired [$pad getName]/padres into [$net getName]"
    }
  }
  default {
    error "SUPPLY_CASE must be narrow or padres"
  }
}

write_db $::env(SUPPLY_DB)
