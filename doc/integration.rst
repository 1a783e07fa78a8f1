======================================
sweetgale-lzs integration notes
======================================

1 Device on the board
=====================

sweetgale-lzs is a 3.56 x 2.60 mm IHP SG13G2 die in a 100-pin LQFP with 92
pads. The core runs from VDD at 1.20 V (timed from 1.08 to 1.32 V), the pads
from IOVDD at 3.3 V, and the sensor from its own AVDD and AVSS pins, which
must stay between IOVSS and IOVDD. Each side has one VDD/VSS pair, and there
are four IOVDD/IOVSS pairs, on the south (two), east and north sides. Pin
numbers, pad positions and the bonding are in the pad list and bonding
diagram. The chip connects to one synchronous SRAM on the history bus, to
the ingress and egress links, and to a host on SPI.

Every output is timed into a board load of 9.5 pF. With their own input
and wire, the 16 hs_data pads come to 9.89 pF in run release-1.4, so every
pad load lies inside the 10 pF of the pad's delay tables.

2 Power-up and reset
====================

The chip has no power-on reset. rst_n (pin 20) asserts every reset at once
and asynchronously, so it must be held low while the supplies ramp and
until clk_core runs. test_mode (pin 21) and scan_en (pin 22) must be low for
functional use, and test_mode may change only while rst_n is low. The
sequence for functional use is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Hold rst_n, test_mode and scan_en low while VDD, IOVDD and AVDD come
       up. The design places no order on the supplies.
   * - 2
     - Start clk_core, and ig_clk if ingress is to be used. While rst_n is
       low, ig_ready, eg_valid, eg_data, eg_sof, eg_eof, irq and spi_miso
       are low, hs_ce_n, hs_we_n and hs_oe_n are high, hs_data is not
       driven, and eg_clk and hs_clk stay low.
   * - 3
     - Raise rst_n. Each domain leaves reset two edges of its own clock
       later. While ig_clk stands still the ingress domain stays in reset,
       with ig_ready low and STATUS bit 0 at 1, until ig_clk has run. eg_clk
       and hs_clk start once the clk_core domain has left reset.
   * - 4
     - Start SPI transfers with a falling spi_cs_n after rst_n has risen. A
       transfer during which rst_n rises is ignored to its end.
   * - 5
     - Send frames once ig_ready is high. The first byte taken must carry
       ig_sof. The external SRAM keeps its content through a reset, but
       the chip no longer uses it, so every context starts from an empty
       history.

The soft resets of the ingress, core and egress domains are bits 0 to 2 of
CTRL. What each reset clears, and the first cycle after each, are given in
the interface specification, section 12. The sensor controller holds the
sensor's enable low for 7 clk_sens edges after its reset, so a conversion
the sensor ran at power-up never reaches SENSOR.

3 Clocks
========

clk_core is the only clock that the board must supply for the core. The
other clocks and their relations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - Clock
     - Pin
     - Period
     - Relation
   * - clk_core
     - 19, in
     - 8.68 ns (115.2 MHz)
     - main clock, from the board
   * - clk_bus
     - none
     - 17.36 ns
     - clk_core passed by a gate on every second edge, so its rising edges
       are clk_core edges
   * - hs_clk
     - 100, out
     - 17.36 ns
     - clk_core divided by two, forwarded to the SRAM, rising shortly after
       clk_bus
   * - eg_clk
     - 28, out
     - 17.36 ns
     - as hs_clk, forwarded with the egress port
   * - clk_sens
     - none
     - 555.52 ns (1.8 MHz)
     - clk_core divided by 64, to the sensor
   * - ig_clk
     - 2, in
     - 17.36 ns at least (57.6 MHz)
     - asynchronous to clk_core, from the ingress source
   * - spi_sck
     - 15, in
     - 100 ns at least (10 MHz)
     - asynchronous, runs only during a transfer

The port budgets count from the named clock at its own pin. Data between
ig_clk, spi_sck and clk_core cross inside the chip through Gray-coded
pointers or synchronized flags, so the board need not relate the three
clocks. In test mode every divided clock is clk_core through its test mux.

4 History SRAM
==============

The history bus needs a synchronous SRAM of 262,144 words of 16 bits
(hs_addr[17:0], hs_data[15:0]) with chip enable, write enable and output
enable, all low-active, clocked by hs_clk. It samples address, controls and
write data on a rising hs_clk edge and drives the read data for that edge
before the next one. The bus cycles are given in the interface
specification, section 6.1.

The port budgets assume the SRAM and board timing listed below, counted at
the chip's pins from hs_clk at its pad. Board flight of hs_clk and of the
signals is part of each figure.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Figure
     - Budget
     - Meaning for the SRAM and board
   * - hs_addr, hs_ce_n, hs_we_n, hs_oe_n, hs_data out, max
     - 7.5 ns
     - the SRAM's setup plus the board delay must not exceed 7.5 ns
   * - the same, min
     - 0.0 ns
     - the SRAM's hold must not exceed the board delay
   * - hs_data in, max
     - 8.5 ns
     - read data valid at most 8.5 ns after hs_clk
   * - hs_data in, min
     - 1.5 ns
     - read data held at least 1.5 ns after hs_clk
   * - hs_data edge at the pad
     - 2.0 ns
     - transition time of the read data as the chip receives it

The read data of the address sampled at one hs_clk edge is captured on the
clk_bus edge that follows, so a read takes two bus cycles from address to
data. The chip leaves an idle cycle between a write and a read in either
order, so the SRAM needs no turnaround of its own. The slacks of these
budgets in run release-1.4 are in the timing report, section 3.

5 Ingress, egress and SPI
=========================

The other port budgets are listed below. Every output drives 9.5 pF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ig_data, ig_valid, ig_sof, ig_eof
     - ig_clk
     - 1.0, 8.0 ns
     -
   * - ig_ready
     - ig_clk
     -
     - -1.0, 7.0 ns
   * - eg_data, eg_valid, eg_sof, eg_eof
     - eg_clk
     -
     - -1.0, 7.0 ns
   * - eg_ready
     - eg_clk
     - 1.0, 8.0 ns
     -
   * - spi_cs_n, spi_mosi, spi_miso
     - spi_sck
     - 0.0, 40 ns
     - 0.0, 40 ns

rst_n and irq are asynchronous. The egress port carries one byte per
eg_clk cycle, and the sustained workload keeps it 98.21% busy (run
release-1.4, sign-off bench).

6 Test mode and scan
====================

The design has full scan with eight chains, multiplexed onto the ingress
and egress data pads. A test is run as listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - With rst_n low, raise test_mode (pin 21). Every internal reset is
       then rst_n itself, the root clock gates are forced open, each
       divided clock is clk_core, the sensor's clock is held low, hs_ce_n,
       hs_we_n and hs_oe_n are held high and hs_data is not driven.
   * - 2
     - Raise rst_n and hold it high through shift and capture.
   * - 3
     - Raise scan_en (pin 22) and shift with clk_core, ig_clk and spi_sck
       at 25 MHz (40 ns) at most. Chain i enters on ig_data[i] and leaves on
       eg_data[i].
   * - 4
     - Lower scan_en for the capture pulses, at the shift clock. Capture is
       not timed as a mode of its own.
   * - 5
     - Lower rst_n before lowering test_mode. scan_en must never be high
       while test_mode is low.

The chains of run release-1.4 are listed below, with the cycles that the
scan flush simulation needed to return a pattern. Chains 0 to 2 end in a
copy unit's own chain of 812 flip-flops. A chain returns one cycle sooner
than its length for each run of falling-edge flip-flops that follows a
rising-edge one, so chains 4 and 7 return one cycle early.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 14 14 16

   * - Chain
     - Shift clock
     - In (pin)
     - Out (pin)
     - Flip-flops
     - Falling edge
     - Cycles to return
   * - 0
     - clk_core
     - ig_data[0] (3)
     - eg_data[0] (29)
     - 1,142
     - 0
     - 1,142
   * - 1
     - clk_core
     - ig_data[1] (4)
     - eg_data[1] (30)
     - 1,142
     - 0
     - 1,142
   * - 2
     - clk_core
     - ig_data[2] (5)
     - eg_data[2] (31)
     - 1,142
     - 0
     - 1,142
   * - 3
     - clk_core
     - ig_data[3] (6)
     - eg_data[3] (32)
     - 1,142
     - 0
     - 1,142
   * - 4
     - clk_core
     - ig_data[4] (7)
     - eg_data[4] (33)
     - 1,142
     - 16
     - 1,141
   * - 5
     - clk_core
     - ig_data[5] (8)
     - eg_data[5] (34)
     - 1,139
     - 0
     - 1,139
   * - 6
     - ig_clk
     - ig_data[6] (9)
     - eg_data[6] (35)
     - 275
     - 0
     - 275
   * - 7
     - spi_sck
     - ig_data[7] (10)
     - eg_data[7] (36)
     - 63
     - 16
     - 62

The chains hold 7,187 flip-flops, 4,751 of the chip and 2,436 of the three
copy units. A full load at 25 MHz takes 1,142 cycles, or 45.7 us. The SPI
arming flip-flop (clocked by spi_cs_n), the sensor and the SRAMs are outside
the chains. The SRAMs' BIST ports are
tied off in the design, so the SRAMs are tested neither through scan nor
by BIST.

7 Known risks
=============

The requirements name four risks. The figures that close each one are
given below. They come from run release-1.4, from the sign-off of e409494
on the layout of fa27233 and its sign-off bench on RTL, except where
another run is named. The final layout of 6f52608 adds one antenna diode
to it, and its sign-off gives the same worst slacks, drop and power.

7.1 Slot strips and routing over them
-------------------------------------

The eight slot SRAM strips block Metal1 to Metal4, so the crossbar and the
copy units' buses must pass over them on Metal5 or around them. The
global route of run release-1.5 ended with no overflow on any layer,
with Metal2 at 19.93%, Metal3 at 25.81% and Metal4 at 9.06% of their
resources. Its overflow report (grt_overflow.rpt) lists three horizontal
edges each one track over (23 against 22), beside the east edge of the
copy unit column: two near (1915, 698) um in the channel below the units
and one near (1926, 1652) um. The
detailed route has 0 router violations, and sign-off finds 0 opens, 0
shorts and no net over an antenna rule. Sign-off's KLayout deck passes
every rule, the density rules included. Release 1.4's GDS broke three
rules that sign-off did not report: TM2.bR beside the core ring, whose
two 10 um lines were 4 um apart (now 5 um), and M4Fil.a1 and M4Fil.a2
where the chip's Metal4 fill touched the copy units' own fill (now kept
apart). ``make drc-extra`` runs the kit's main deck in its default mode,
its extra rules on the back-end layers and an own TM2.bR deck on the chip
GDS (runs/release-1.5.rst section 3). The corridors between the copy
units and the slot columns stay congested (runs/release-1.5-congestion.png).
One net from the crossbar east of the column to slot 0's write register
was taken round the column by the incremental route after the stage's
repair, which left -1.196 ns at that endpoint; the eco stage mended it.
The fix stage buffers every net that breaks a slew or load limit beside
its driver, thirteen signal nets in two rounds of this run. The risk is closed.

7.2 Crossbar buses and the 5-cycle history latency
--------------------------------------------------

The history read pipeline uses 4 of the 5 cycles that the requirements
allow (``HR_LATENCY`` = 3) and keeps the fifth for a wire stage. In run
release-1.4 every path of the bus meets setup. The least slack is +1.627 ns
at func, slow, from slot 0's SRAM read data into its crossbar read
register (``u_core.u_xbar.g_slot[0].read_word[19]_reg``). The write side
has at least +2.179 ns, from the crossbar's owner register
(``u_core.u_xbar.owner[0]_reg``) into slot 0's write data register
(``u_core.g_slot[0].u_sram.b_wdata[26]_reg``). Slot 3's read data, which
was 0.062 ns late in run chip-final-4, now has +1.914 ns. In that run the
clock net repair had put four buffers into the SRAM's clock chain, so the
SRAM was clocked 0.85 ns after the capturing registers. The flow takes such
buffers out again (76cdc62). In the release the clock skew check places
slot 3's SRAM clock at 3.77 ns and its read register's at 4.60 ns (slow,
midway between early and late arrival). The risk is closed.

The latency of every history read of a copy unit is asserted in the gating
build of the chip testbench, which counts it at the copy unit's port as the
verification record defines in section 1.2. Each read must return
``HR_LATENCY`` cycles after its request. The largest latency seen is 3 core
cycles, in every run that reads history, which is 4 cycles from the copy
unit's issue register to its input register against the 5 allowed. The
largest read count comes from the workload run, 37,649 reads of which 13,183
were timed, and the same figure holds with egress back-pressure. Over the
sixteen runs of ``make bench-gating`` on commit b328d9c, whose RTL and
testbench are those of release 1.4, the monitor saw 160,691 reads, of
which 53,318 were timed, and every run passed. The gating build is not
part of ``make signoff`` and ran apart from run release-1.4. A read that repeats the word
already on hr_data cannot be timed. With one more register on the
crossbar's read return the monitor reports 4 cycles and fails the run
(``make bench-latency-bad``).

This covers the RTL in Verilator with zero-delay models of the SRAMs and
clock gates. No netlist has been run with the monitor, and the spill/fill
engine's reads are not watched. The figure shows the cycle count of the
pipeline. It does not show that the buses meet their clock, which only
static timing shows, as above.

7.3 Short-offset copy loop
--------------------------

A copy with an offset of one to three bytes closes a one-cycle loop from
the copy unit's window through a byte select back to the window. The rate
run of the sign-off bench printed the FIGURE lines listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Line
     - Value (core cycles)
     - Bound of the run
   * - FIGURE rate_release_cycles
     - 1,865.1
     - at most 1,990
   * - FIGURE rate_latency_cycles
     - 3,664.1
     - none
   * - FIGURE rate_egress_cycles
     - 3,620.0
     - at most 3,662
   * - FIGURE rate_window_load_cycles
     - 13.2
     - at least 4.5

These runs decode literal runs, so they show one byte per cycle through the
unit's output path but do not exercise a short-offset copy at full rate. No
run measures the rate of such a copy. In the copy unit's own sign-off of run
release-1.4 the worst setup into the window registers is +3.092 ns at slow
(from ``ring_read[1]_reg`` to ``window[0][3]_reg``), and the unit's worst
late slack is +0.175 ns, a recovery check from rst_n. The loop meets its
single cycle with margin, and its rate is measured only for literals.

7.4 Gate enables near the clock root
------------------------------------

The idle limit needs clock gates near the root, whose enables share timing
with the scheduler and the crossbar. The gating unit ``lzs_root``
(81452e1) places these gates in the root region. In run release-1.4 every
enable of the twelve gates near the root, the bus gate in
``u_core.u_clkrst`` and eleven gates in ``u_core.u_root``, meets setup and
hold at every corner of func (timing report, section 5). The least setup
slack is +5.807 ns (``u_core.u_root.u_gate_spill``, from
``u_core.u_root.spill_enable_reg``, slow), and the least hold slack is
+0.236 ns (``u_core.u_root.u_gate_copy[1]``, fast). Idle standard-cell
power is 2.150 mW, or 11.4% of the full load's 18.936 mW at typical,
against 15% (power report, section 2). The risk is closed.

8 Open items
============

Release 1.5 (run release-1.5) is signed off at the release bars:
``signoff run --release`` ended SIGNOFF PASS for the copy unit (0950097)
and for the chip and the chip's ECO layout (876c574). Both levels were
built from an empty build folder by ``make eco-layout`` in one pass, so
``make signoff`` has not run as one sequence on this layout.
signoff/pending holds no row. The pending list, not this section, is the
record of open sign-off items. Sections 1 to 7 quote run release-1.4,
except where another run or commit is named; release 1.5 is a new layout
of the same RTL with the core ring 5 um apart and the chip's fill kept off
the copy units' fill. The power and drop figures count each copy unit at
the power of its own bench (6.194 mW), so the chip reads 78.3 mW. The ECO
layout reads 94.6 mW, of which about 16.3 mW is the default switching
that sign-off gives the bond-pad nets of the two sensor supply pads, which
do not switch. The full figures are in the timing report, the power
report and runs/release-1.5.rst.

Open outside the sign-off checks:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - State
   * - sensor supply ESD (DR-29)
     - since release 1.2 the sensor's supplies come from the pad pin's
       core-side port through 0.684 ohm (avdd) and 0.567 ohm (avss) of
       strap, no longer through the pads' 586.9 ohm resistors. A discharge
       between sens_avdd and sens_avss, or between sens_avss and VSS,
       reaches the sensor almost unlimited (doc/sensor.rst, section 3.2).
       The analog team must confirm a rail clamp between avdd and avss
       inside the sensor, and its rating. Until then this stays open. The
       full layout of release 1.5 places no clamp beside the pads, because
       the kit's I/O library holds none for the 1.2 V pair and none has
       been drawn
   * - sensor supply current
     - the straps are sized for an assumed 5 mA per rail, which the sheet
       does not give and the analog team must confirm
   * - centre-column congestion
     - the full layout of release 1.5 keeps the congestion in the corridors
       between the copy units and the slot columns (section 7.1). Its fix
       stage buffered three clock nets whose register clock pins broke
       the 0.150 ns clock slew limit at typ (11 pins, worst 0.245 ns), all
       nets of port balance delay cells (``port_balance_clk_bus_3_0_net``,
       ``port_balance_ig_clk_2_2_net`` and ``port_balance_ig_clk_8_2_net``).
       Their wire lengths were not read for this release. One crossbar net
       was routed round the column at global route (section 7.1); the eco
       stage brought its endpoint within setup. Release 1.4's fix stage
       buffered two such clock nets, whose wires were within 3% of the
       half-perimeter of their pins. The congestion itself stays
   * - estimate-to-routed correlation
     - with the fitted wire RC the global route read -2.555 ns WNS against
       -1.598 ns routed and extracted on chip-final-4, against a target of
       0.15 ns (runs/rc-correlation.rst). The comparison was not made again
       on release 1.5. In that run the global route stage's own estimate
       after repair read -1.196 ns at slow, on one endpoint whose net the
       incremental route took round the copy unit column, and the routed
       and extracted layout -0.606 ns before the first eco session
