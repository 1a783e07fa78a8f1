=========================================
sweetgale-lzs sensor integration notes
=========================================

1 Placement
===========

The temperature and supply sensor (``lzs_sensor``, 320 x 260 um) is a black
box in the southeast corner of the core, instance ``u_core.u_sensor``,
placed R0 with its digital pins facing west and its analog pins facing south
to their pads. The floorplan places it one ring width (30 um) inside the
core's east edge and a whole number of rows above its south edge, rounded to
the 0.48 um site grid and the 3.78 um row. In run release-1.4 its lower left
corner is at (2849.28, 393.12) um in die coordinates, 30.40 um from the
core's east edge and 30.24 um from its south edge. The die is 3560 x 2600 um
and the core runs from (360.00, 362.88) to (3199.68, 2237.76) um.

The chip's views of the sensor are written from the analog team's sheet and
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - views/lzs_sensor.lef
     - CLASS BLOCK abstract, 320 x 260 um, pins and obstructions
   * - views/lzs_sensor_slow.lib, _typ.lib, _fast.lib
     - timing views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - views/lzs_sensor.v
     - simulation model, without the supply pins

The chip GDS holds a cell ``lzs_sensor`` drawn from the LEF, with the
outline, the pin shapes and their labels, and no-fill marks over the body.
The analog team's layout replaces that cell by name at the same origin.

2 Pins
======

The sensor's pins are listed below with their layer and their place, both
in the macro's own frame and in die coordinates for run release-1.4. The
digital pins are 0.26 um high and reach 1 um into the macro from its west
edge, at x 0 to 1 um (die x 2849.28 to 2850.28 um). The analog pins are
2 um deep on the south edge, at y 0 to 2 um (die y 393.12 to 395.12 um).

.. list-table::
   :header-rows: 1
   :widths: 12 9 11 22 22 24

   * - Pin
     - Dir
     - Layer
     - Macro (um)
     - Die (um)
     - Chip connection
   * - clk
     - in
     - Metal3
     - y 102.77 to 103.03
     - y 495.89 to 496.15
     - clk_sens through ``u_core.u_sensor_ctl.u_gate``
   * - en
     - in
     - Metal3
     - y 106.97 to 107.23
     - y 500.09 to 500.35
     - ``u_core.sensor_en_reg``, falling clk_sens
   * - result[n]
     - out
     - Metal3
     - y 111.17 + 4.2 n to 111.43 + 4.2 n
     - y 504.29 + 4.2 n to 504.55 + 4.2 n
     - ``u_core.sensor_result[n]_reg``, falling clk_sens
   * - done
     - out
     - Metal3
     - y 153.17 to 153.43
     - y 546.29 to 546.55
     - ``u_core.u_sensor_ctl.done_seen_reg`` and the result capture enable
   * - avss
     - inout
     - Metal2
     - x 95.32 to 105.32
     - x 2944.60 to 2954.60
     - net sens_avss from the core-side port of pad sens_avss
   * - aout
     - inout
     - Metal2
     - x 159.32 to 161.32
     - x 3008.60 to 3010.60
     - net sens_aout_core from pad sens_aout
   * - avdd
     - inout
     - Metal2
     - x 215.32 to 225.32
     - x 3064.60 to 3074.60
     - net sens_avdd from the core-side port of pad sens_avdd

The sensor's outputs drive at most 0.1 pF, the last load of its delay
tables. The LEF obstructs Metal1 and Metal4 to TopMetal2 over the whole
body. Metal2 is obstructed except around the analog pins in a 2.5 um strip
along the south edge, and Metal3 except around the digital pins in a 1.5 um
strip along the west edge.

3 Supplies and pads
===================

The three sensor pads are sg13g2_IOPadAnalog cells, the last three pads at
the east end of the south side and directly below the sensor. From west to
east they are sens_avss, sens_aout and sens_avdd. Since release 1.2 each
supply is joined to the pad pin of its pad through the pin's core-side
port, which has no series resistor, and aout stays on padres. The
connections in run release-1.4 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 11 17 22 14 36

   * - Sensor pin
     - Net
     - Pad (die x, um)
     - Pad pin
     - Wire
   * - avss
     - sens_avss, ground
     - u_pad_sens_avss (2862 to 2942)
     - pad, core-side port
     - Metal2 straps, 10 to 24.77 um wide
   * - aout
     - sens_aout_core
     - u_pad_sens_aout (2994 to 3074)
     - padres
     - routed on Metal2 and Metal3, 0.2 um wide, 116 um
   * - avdd
     - sens_avdd, power
     - u_pad_sens_avdd (3126 to 3206)
     - pad, core-side port
     - Metal2 straps, 10 to 24.77 um wide

3.1 Supply straps
-----------------

The core-side port of the pad pin lies on Metal2 at x 26.105 to 50.875 um
and y 179 to 180 um in the cell's frame, at die x 2888.105 to 2912.875 um on
u_pad_sens_avss and x 3152.105 to 3176.875 um on u_pad_sens_avdd, y 319 to
320 um. The sensor pins avdd and avss share the bond pad's net, so sens_avdd
and sens_avss are supply nets of their own, with no connection to the chip's
VDD and VSS. The padres pins of these two pads are left open.

Each strap is drawn on Metal2 by the ECO stage (flow/sensor_eco.tcl). It
rises from the port at the port's 24.77 um width to the sensor ring's outer
edge (y 363.12 um), crosses the band between pads and core in two strips
of 20.46 um with a 1.2 um gap (y 321 to 341.46 and 342.66 to 363.12 um)
over the span of the port and the pin, and climbs the ring's corridor at
the pin's 10 um width into the pin. Metal2 wider than 30 um needs slits
(rule Slt.c.M2), so the band is not one plate. The strips stay 1 um above
the pads because the padres stub ends at the pad's top edge beside the
port. The straps lie under the core ring's TopMetal1 and TopMetal2 and
cross no other net.

The series resistance from the port to the pin is listed below, from the
drawn shapes with the slow corner's sheet resistance (Metal2 0.103 ohm per
square, the maximum of the SG13G2 Process Specification, section 2.13), as
the sensor check solves it on a 0.25 um grid. The drop is at the assumed 5
mA per rail, which the analog team must confirm, since the sheet gives no
supply current. The narrowest section, the 10 um corridor, carries 0.5
mA/um at that current against the technology LEF's 2 mA/um.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Rail
     - Band
     - Corridor
     - Total
     - Drop at 5 mA
     - Inside the pad (bond pad to port)
   * - avdd
     - 0.375 ohm
     - 0.309 ohm
     - 0.684 ohm
     - 3.4 mV
     - 3.346 ohm, 16.7 mV
   * - avss
     - 0.258 ohm
     - 0.309 ohm
     - 0.567 ohm
     - 2.8 mV
     - 3.346 ohm, 16.7 mV

The resistance inside the pad is not part of the 1 ohm target. The node
climbs about 176 um from the bond pad to the port on nine Metal2 fingers of
0.61 um, which the LEF does not show, so the figure is read from the kit's
layout of the cell with the same sheet and via resistance
(``make pad-resistance``, 98% of it in Metal2). From bond pad to sensor pin
avdd therefore sees about 4.0 ohm and avss about 3.9 ohm, 20 mV at 5 mA. The
specification states no temperature for its maximum sheet resistance. Taken
at 25 C and heated to 125 C with Metal2's temperature coefficient of 3,500
ppm/K, the straps would read at most 0.924 and 0.766 ohm.

Release 1.1 joined both supplies to padres, like aout, through 0.5 um Metal2
wires of 38.5 ohm (AVDD) and 21.2 ohm (AVSS) at the same sheet resistance,
behind the kit's 586.9 ohm series resistor. The sensor check fails that
layout on every supply item (``make sensor-base-bad``).

3.2 ESD discharge paths
-----------------------

The pad node of sg13g2_IOPadAnalog holds only diodes to IOVDD and IOVSS. A
2 kV HBM discharge (about 1.3 A) between sens_avdd and a grounded sens_avss
runs through the diode of one pad to IOVDD, an I/O supply clamp from IOVDD
to IOVSS, and the diode of the other pad from IOVSS, so the two pad nodes
stand several volts apart while it lasts. In release 1.1 the sensor saw
that voltage through two 586.9 ohm resistors. Since release 1.2 it sees it
through about 1 ohm of strap on each rail, and a metal-only change cannot
add a clamp.

A discharge between sens_avss and a grounded VSS pad runs through the
sens_avss pad's diode to IOVSS and from there through the supply pads to
the core ground, and the sensor's avss and its digital pins, which are
referred to VSS, see the difference.

The analog team must confirm that the sensor holds a rail clamp between
avdd and avss, and protection between avss and the digital ground, and
state their ratings. Until it is confirmed this is an open item of the
hand-off. The full layout of release 1.4 places no clamp beside the pads.
The kit's I/O library holds no clamp cell for the 1.2 V pair, and none has
been drawn from the kit's devices. A drawn clamp, with its own LVS and ESD
review, is the remedy if the sensor holds none.

4 Keep-out
==========

A 30 um ring surrounds the sensor. In run release-1.4 the sensor and its ring
cover (2819.28, 363.12) to (3199.28, 683.12) um, which reaches the core's
south and east edges. The ring has no rows and a placement blockage, so it
holds no cells and no supply rails follow rows into it.

Every routing layer from Metal1 to TopMetal2 carries an obstruction over the
ring. On the layer of each pin the obstruction leaves a corridor from the
ring's outer edge to the pin, as wide as the pin plus 1 um on each side, so
that only the sensor's own wires enter. Over the body, the layers with pins
are left to the LEF's obstructions. The GDS fill step keeps out of the
sensor and its ring on every layer.

5 Clock and timing
==================

The sensor clock is clk_sens, the clk_core divider's output divided by 64
(555.52 ns, 1.8 MHz) with a 50% duty cycle. It passes the test mux
``u_core.u_clkrst.u_mux_sens`` and the sensor's clock gate, whose enable is
the inverse of test_mode. The sheet's figures and the views' values are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Sheet
     - Liberty views (slow, typ, fast)
   * - clk frequency
     - 1.8 MHz
     - min_period 555.0 ns, high and low at least 200 ns
   * - en setup to rising clk
     - 20 ns
     - 20.0 ns, hold 0.5 ns
   * - result and done after rising clk
     - at most 150 ns
     - 150.0, 110.0 and 5.0 ns at 0.1 pF

The sheet gives the slow limit only. The typical and fast delays and the
hold figure of 0.5 ns are the views' own estimates and must be confirmed by
the analog team. The timing views apply the same values to every bit.

The chip launches en and captures result and done on the falling edge of
clk_sens, half a period (277.76 ns) away from the sensor's rising edge. The
enable has 277.76 - 20 = 257.76 ns of margin against its setup, and the
result 277.76 - 150 = 127.76 ns after its output delay, before the 5% late
derate of the sign-off constraints takes 7.5 ns of it. The chip's slack on
each arc in run release-1.4 is listed below, in ns. Each figure is the worst
path through the sensor pin, with result[9:0] the worst of its ten bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Arc
     - Check
     - func slow
     - func typ
     - func fast
   * - en
     - setup
     - 255.801
     - 256.455
     - 256.804
   * - en
     - hold
     - 278.341
     - 277.886
     - 277.678
   * - done
     - setup
     - 117.709
     - 160.674
     - 271.490
   * - done
     - hold
     - 420.567
     - 382.384
     - 282.493
   * - result[9:0]
     - setup
     - 118.972
     - 161.397
     - 271.906
   * - result[9:0]
     - hold
     - 420.589
     - 382.393
     - 282.496
   * - clk
     - min period
     - 0.520
     - 0.520
     - 0.520
   * - clk
     - pulse width high
     - 77.590
     - 77.630
     - 77.700
   * - clk
     - pulse width low
     - 77.920
     - 77.880
     - 77.810

The worst setup of done ends at a result capture register
(``u_core.sensor_result[3]_reg``), because done enables the capture. In shift
mode no path through the sensor is timed at any corner. The period slack is
small because the SDC's clk_core period of 8.68 ns makes clk_sens 0.04 ns
shorter than the sheet's 1.8 MHz, and the view allows 555.0 ns. Clock jitter
from the board is not part of these figures.

6 Test mode
===========

While test_mode is high the sensor's clock gate holds clk low, and result
and done are gated to 0 before the capture registers. The sensor itself is
outside the scan chains. The controller's registers are scan flip-flops, so
en follows the scan data during shift, but the sensor never sees a clock
edge to sample it. The sheet does not say what a stopped clock does to a
conversion in progress, so after test mode the host should clear CTRL bit 3
and set it again before it trusts the next result.

7 Readout through the SPI registers
===================================

The host reads the sensor through three registers of the SPI map, listed
below. Transfers are 32 bits, bit 31 set for a write, the address in bits
30 to 24 and the data in bits 15 to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 50

   * - Addr
     - Register
     - Bits
     - Use
   * - 0x01
     - CTRL
     - bit 3
     - sensor enable, conversions run while it is 1
   * - 0x03
     - IRQ_STATUS
     - bit 2, write 1 to clear
     - a new result was written into SENSOR
   * - 0x04
     - IRQ_ENABLE
     - bit 2
     - irq on a new result
   * - 0x09
     - SENSOR
     - bit 15, bits 9 to 0
     - valid flag and last result

The sensor starts a conversion at a rising clk with en high and ends it
with done. Each rising done that the controller sees while CTRL bit 3 is 1
takes the result, which reaches SENSOR and sets IRQ_STATUS bit 2 within the
delay given in the interface specification, section 9. SENSOR is written as
a whole, so a read never mixes two results. Clearing CTRL bit 3 drops en at
the next falling clk_sens edge, abandons a conversion in progress and keeps
the last result.
The sheet gives no conversion time, and the simulation model ends each
conversion 4 clocks after it starts, so a testbench can predict it.

A typical sequence writes 0x8100_0008 (CTRL, enable), waits for irq or polls
IRQ_STATUS with 0x0300_0000, reads SENSOR with 0x0900_0000 and clears the
flag with 0x8300_0004. A write to CTRL sets the soft reset bits as well, so
bits 0 to 2 must be written as 0. The sensor domain has no reset of its
own, and rst_n clears the controller and SENSOR.

8 Checks
========

Three own checks cover the sensor's integration beyond sign-off. They run
with ``make sensor-check`` on a finished build, or on another run's build
folder with ``SENSOR_RUN``, and ``make sensor-bad`` must see each of them
fail on its bad cases in tests/cases/. Their rules are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Rules
   * - sensor-layout
     - LEF size and pins as the sheet, each pin on its edge, and the
       layout's master equal to the LEF. Sensor 30 to 34 um from the core's
       east and south edges, FIRM or LOCKED, digital pins on its west edge
       and analog pins on its south edge. No cell in the sensor or its
       ring. No wire or grid shape of another net over them, and every
       routing layer blocked. Shapes of the sensor's own nets in the ring
       stay in their pin's corridor. The three analog pads are the last
       three of the south side and lie below the sensor or its ring. aout
       and padres of its pad share a net joined by touching shapes. Each
       supply pin is on the net of its pad's pad pin, a supply net of the
       right type, wired to the core-side port and clear of padres, with at
       most 1 ohm from port to pin by a resistor-grid solve at the slow
       corner (reported as band, corridor and vias) and a narrowest section
       within the technology LEF's DC current density at 5 mA. The solver
       first meets a bar, an L bend and a via array of known resistance.
   * - sensor-views
     - At every corner the sheet's pins and supplies, clk min_period within
       1% below 555.56 ns and not above 555.52 ns, one en setup arc of
       exactly 20 ns, one rising_edge arc per output at most 150 ns and
       exactly 150 ns at slow, and max_capacitance within the tables.
       Delays ordered fast, typ, slow. Model ports equal to the signal pins.
   * - sensor-timing
     - OpenSTA on the final netlist and SPEF with the chip's SDC, every mode
       and corner. Every arc of section 5 constrained and met in func mode,
       none timed in shift mode, and the en slack within 0.01 ns of the
       sign-off run's endpoint table.

The supply items replace the single join of each supply of release 1.1,
whose layout must fail every one of them (``make sensor-base-bad``). The
bad cases also narrow the avdd strap to 1 um in the corridor (3.5 ohm) and
wire both straps to padres, and CI runs them on the ECO of the placed chip.
All three checks passed on run release-1.4. ``make sensor-bad`` was not run
on that build, and on run release-1.0 the bad cases failed as required. The
sign-off timing reports list the en arc and, where it is the worst path to
an endpoint, done, but not the result bits, so the figures in section 5
come from the own sessions. The en figures agree with sign-off to 1 ps.
These checks do not read the GDS, so fill over the sensor is left to the
fill step's own keep-out. Neither the supply current nor the analog
behaviour of the sensor is checked.
