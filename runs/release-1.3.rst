=================
Run release-1.3
=================

1 What was run
==============

Release 1.3 is the first layout of the RTL of 51caa05, which mends five
faults that lost or corrupted frames at the pins, with the copy unit of
run copy-route-2 (Metal1 rails and TopMetal1 stripes only). Its stage
scripts are those of 9490951. The run took the routed database of run
chip-route-3 (floorplan of 7a26bf2, no overflow, 0 router violations)
and ran, in that build folder:

* ``make gds LEVEL=sweetgale THREADS=14``: the eco, fix, finish and GDS
  stages, three times as the eco and fix stages were mended (sections 2
  and 3). The copy unit's stages ran again where their scripts changed,
  and gave the same databases byte for byte.
* ``make eco-layout``: the sensor supply ECO (flow/sensor_eco.tcl) on the
  final database, then the finish and GDS stages, in build/sweetgale_eco1.
* ``signoff run --only size,placement,routing,power,slack,constrained,
  exceptions,sdc --record`` on both chip configurations, then ``signoff
  run --release`` on each, into build/signoff/NAME. The copy unit's
  release run came first, on 6c09a16, whose copy unit inputs are this
  release's.
* The own checks, the sensor check and the strict antenna check on the
  ECO layout.

2 The eco stage
===============

The first eco run of this layout (run chip-route-3) read -0.972 ns of setup
at slow after its two hold sessions, and its fourth session stopped with
RSZ-0074 in the setup repair's rebuffering. The hold repair puts its cells
at the first driver along a missing path whose loads miss hold. For the
shift path from u_core.u_sched.finish_unit[0]_reg to its chain neighbour
that was the register's output, and three delay cells there delayed every
functional path behind it by 1.9 ns at slow. The guard of the fast
sessions covered only the net into each setup-critical endpoint.

The eco stage now has three changes (5db64cd, flow/eco_hold.tcl):

* The slow session of mode func lists every pin on the worst path into
  each endpoint with less than 0.7 ns of setup slack (ECO_GUARD_SETUP),
  and the fast sessions keep hold cells off the nets of those pins.
* In mode shift, each scan input (SCD) that misses hold gets delay cells
  of its own beside its register, before the hold repair runs.
* Where the rebuffering stops with RSZ-0074, setup repair runs again
  without it. flow_log_check.py accepts that error only with the line
  that says so. It did not occur in this run.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Session
     - Before it
     - chip-route-3
     - This run
   * - 1 func, slow
     - setup -0.645 ns, hold at slow -0.325 ns
     - 177 cells edited
     - 177 cells edited; 49 endpoints under 0.7 ns, 661 pins guarded
   * - 2 func, fast
     - hold -0.150 ns
     - 111 cells edited
     - 111 cells edited; 309 nets guarded
   * - 3 shift, fast
     - hold -0.492 ns (-0.499 ns in chip-route-3)
     - 138 cells edited
     - 109 scan inputs with 163 delay cells of their own, 171 cells edited
   * - 4 func, slow
     - setup **+0.018 ns** (-0.972 ns in chip-route-3), hold at slow +0.058 ns
     - stopped with RSZ-0074
     - 2 cells edited
   * - 5 shift, fast
     - hold +0.044 ns
     - not run
     - 1 scan input, 1 delay cell

Every session ended with 0 router violations and every net routed. The
stage took 45 minutes at 14 threads.

3 The fix stage
===============

The first fix round buffered six signal nets over the Liberty load limit
(300 to 342 fF on register outputs) and three clock nets whose sinks read
a slow edge at typ. The record run after it failed one hold item: one of
those buffers, fix_1_buf_5, sped up the shift path from
u_core.rb_ready[2]_reg to u_core.g_slot[3].u_sram.b_wdata[8]_reg/SCD, which
then missed hold by 0.052 ns at fast (0.040 ns at typ, 0.008 ns at slow).
Each fix round now also runs a session at the fast corner in mode shift
that gives scan inputs under the hold margin delay cells of their own
(0319b17). In this run the second round gave that scan input two.

The strict antenna check (section 6) on that layout found two input gates
inside the reorder SRAMs above the bar. Each gate was traced to its pin by
extracting the nets of the SRAM's own layout in KLayout: the gate at
x 1032.83 um in bank 0 hangs on B_ADDR[5], 2.5 um beside the pin, and the
one at x 1750.58 um in bank 1 on A_ADDR[6]. Both nets run from a buffer
more than 150 um away and reach it above Metal3. The fix stage now puts an antenna
diode beside each pin that FIX_DIODE_PINS names (9490951), and the first
round added one at u_core.u_reorder.g_bank[0].u_sram.u_macro/B_ADDR[5] and
one at u_core.u_reorder.g_bank[1].u_sram.u_macro/A_ADDR[6].

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Round
     - Found
     - Done
   * - 1
     - 112 pins on 59 nets over a slew or load limit at slow, 53 of them
       pad nets; 11 clock pins over 0.150 ns at typ on 3 nets
     - 6 signal nets and 3 clock nets buffered, 2 diodes; 0 router
       violations
   * - 2
     - 1 scan input under the hold margin in mode shift
     - 2 delay cells; 0 router violations
   * - 3
     - nothing but the 53 pad nets, which the board load sets
     - nothing

The release run of that layout (9490951) then failed one item of the
clocks check:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_bus: 0.56912 ns (at most 0.5208),
        u_core.eo_ready_reg/CLK at 4.828, mean 5.397; 2 of 51 port registers over

u_core.eo_ready_reg and u_core.u_egress.skid_valid_reg share the leaf
behind port_balance_clk_bus_3_1, the second dlygate4sd1_1 of the delay
chain that the clock tree stage put in front of them. The fix stage now
swaps the masters that FIX_CELL_SWAPS names (bfc284c), and that cell
became a dlygate4sd2_1 of the same size in the first round. Every other
check of that run passed at the release bars, DRC, LVS, IR drop, the gate
simulations, rtl and mutants among them, on both layouts.

The sensor supply ECO then found no signal net in the straps' way and
changed no cell, as in release 1.2.

4 Release bars
==============

Before the release runs, ``signoff run --only size,placement,routing,
power,slack,constrained,exceptions,sdc --record`` on the base and ECO
layouts of 9490951 renewed 14 figures of each in runs/signoff.csv
(f284b5b). The cell swap of bfc284c moved none of them by more than the
record check's 2%. ``signoff run --release`` then ran on each
configuration, the base and ECO runs side by side at ``-j 6``:

.. code-block:: text

   SIGNOFF PASS lzs_copy: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sweetgale: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sweetgale_eco1: 32 passed; not applicable: rebuilt, faults

The copy unit's run is of 6c09a16, whose copy unit RTL, bench, scripts and
layout are this release's. The chip runs are of bfc284c and took 26 and
27 minutes. The ECO run's frozen check passed 22 of 22 items with no cell
added, removed, moved or resized and 4 nets routed again (AVDD and AVSS
removed, sens_avdd and sens_avss drawn), and its record check 26 of 26.
The kit's extra DRC rules are left out of a release of over 10,000 cells,
as the sign-off command states.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (layout of release 1.1)
     - release 1.3
   * - setup, func, slow
     - +0.201 ns
     - +0.218 ns
   * - setup, shift, slow
     - +2.076 ns
     - +0.903 ns
   * - hold, func, fast
     - +0.036 ns
     - +0.039 ns
   * - hold, shift, fast
     - +0.040 ns
     - +0.051 ns
   * - cells at synthesis, top level
     - 21,772
     - 21,417
   * - standard cell area
     - 642,120 um2
     - 629,063 um2
   * - wire length
     - 4.179 m
     - 4.049 m
   * - chip power on the workload (base run)
     - 78.61 mW
     - 78.30 mW
   * - static drop, worst rail
     - 0.400%
     - 0.401% (4.807 mV)
   * - coverage, lines and branches
     - 99.1%, 98.1%
     - 99.2%, 98.4%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 20 of 20

Setup in mode shift is +0.903 ns at slow, at the output spi_miso, against
+2.076 ns in release 1.2; the path was not compared with release 1.2's.
The three surviving mutants are rtl/lzs_regs.sv:153 (a miss counter bit),
rtl/lzs_ibread.sv:87 and rtl/lzs_sram_2p.sv:38, as in doc/verification.rst
section 6.1. The ECO run's power, 94.63 mW, holds the 16.3 mW of default
switching on the supply pads' bond-pad nets described in run release-1.2.

5 Own checks
============

The own checks ran on the ECO layout, each with its bad case where it has
one, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - floorplan
     - every item passed; 8 chains over 4,751 scan flops
   * - scan flush, bad cases
     - all 8 chains return their pattern: chains 0 to 4 hold 1,142 flops,
       chain 5 1,139, chain 6 (ig_clk) 275, chain 7 (spi_sck) 63; the broken
       netlists fail
   * - four-state reset check, bad case
     - pass; the bad case fails
   * - flat timing, bad case
     - setup +0.218 ns (func, slow), +0.903 ns (shift, slow); hold +0.027 ns
       (func, fast), +0.051 ns (shift, fast)
   * - utilization, bad case
     - 53.0% of 5.324 mm2, 56.4% with the copy units' footprint
   * - gate workload
     - pass
   * - idle power, bad case
     - 2.168 mW idle against 18.969 mW at full load, 11.4% (limit 15%)
   * - clock skew, bad case
     - every window met
   * - sensor check
     - avdd 0.684 ohm and avss 0.567 ohm from port to pin at slow, 0.5 mA/um
       at 5 mA against 2 mA/um; views and arcs pass
   * - views check
     - the copy unit's delays fall from slow to typ to fast on every arc

``make handoff RUN=release-1.3``, ``make pads PADS_RUN=release-1.3
PADS_COMMIT=bfc284c`` and ``make reports RUN=release-1.3
REPORTS_COMMIT=bfc284c`` ran in a clean checkout of bfc284c on this build
folder and wrote doc/handoff_manifest.rst, doc/pads.rst and the timing
and power reports.

6 Strict antenna check
======================

``make antenna-strict`` runs a copy of the kit's antenna deck, written at
run time, that gives a net no credit for a diode that only a higher metal
joins (scripts/antenna_strict.py). On the ECO layout of 0319b17's flow it
found 76 items: two input gates inside the reorder SRAMs at 267 and 236,
and the rest at most 212.3. With the diodes of 9490951 the check passed,
and on this release's ECO GDS it passed again in 21 minutes at 4 threads:

.. code-block:: text

   strict antenna deck on build/sweetgale_eco1/6_final.gds (top sweetgale): 32 rules, 54 items
   PASS  strict antenna: 54 items accepted, none over the bar

The 54 items lie on 12 gate shapes in four places, each counted on
several layers, between 200.1 and 209.7: the input gate of bank 0's
B_ADDR[6] (209.7), an input gate of slot 7's SRAM (207.5), the D input of
u_core.u_xbar.g_slot[5].read_word[3]_reg, which slot 5's SRAM drives
(201.6), and a gate at (2028.64, 1085.46) um (200.1). They carry no
diode. The bad case (an
inverter input with 108 um2 of Metal1, ratio 447) fails and the near case
(51 um2, ratio 210.3) passes with its items listed.

7 Not run and open
==================

* ``make signoff`` from a clean checkout of bfc284c: not run as one
  sequence. The rebuild of section 8 covers its layout steps, not its
  sign-off and checks.
* The global route stage was not run again in this run; the routed
  database is run chip-route-3's.
* No gating run (``make bench-gating``) of the RTL of 51caa05 was made on
  this build; CI runs it.
* The congestion picture was not drawn for this layout. The drop maps
  runs/release-1.3-ir-vdd.png and -vss.png come from scripts/ir_map.py on
  the ECO run's node voltages (5 um bins; worst 4.81 mV on VDD at
  copy_diode_1325 at the middle copy unit's east edge, 4.10 mV on VSS).
* ``.ci/run`` passed on a clean clone of bfc284c with an empty HOME (17
  minutes 42 seconds, beside the strict antenna check and the own checks).

8 Rebuild from an empty folder
==============================

The release layout was built stage by stage, the eco, fix, finish and GDS
stages three times, each from the saved database of the stage before. To
show that the committed files give it, ``make gds LEVEL=sweetgale
THREADS=14`` and ``make eco-layout THREADS=14`` ran in a clean checkout of
fa8ddbe, whose RTL and stage scripts are bfc284c's, with an empty build
folder, from 10:57 to 12:46 (1 hour 49 minutes). Every file below equals
the release build's; the SPEF files are compared without their DATE lines
and the GDS files with the dates of their library and cell records set to
zero. The chip's 4_place.odb alone differs by checksum, and its clock tree
database, built from it, is equal.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - release build
     - rebuild
   * - lzs_copy 6_final.odb, .v, .def
     - dcf47ef38c64, ff97b80618c9, 803ca424d4db
     - equal
   * - lzs_copy 6_final.gds (dates zeroed)
     - 5ad1bdc977c5
     - equal
   * - sweetgale 5_1_cts.odb, 5_2_grt.odb, 5_3_route.odb
     - 8c2a390eb078, c03cefa46868, 15573e0a21d8
     - equal
   * - sweetgale 5_4_eco.odb, 5_5_fix.odb, 6_final.odb
     - c9412f552388, d72804afc6fd, 30142c7013f1
     - equal
   * - sweetgale 6_final.v, 6_final.def
     - e1e016399cdd, cfdc2a57c039
     - equal
   * - sweetgale 6_final_slow.spef, _typ, _fast (no DATE)
     - 57ad6ea50d85, 0e8f025e98b5, 66b5e06cc2a1
     - equal
   * - sweetgale 6_final.gds (dates zeroed)
     - eb636fe8fac2
     - equal
   * - sweetgale_eco1 6_final.odb, 6_final.v, 6_final_power.v
     - e9a541ba48e2, 713ec30d4cfd, 2f310aa5225b
     - equal
   * - sweetgale_eco1 6_final.gds (dates zeroed)
     - 134961e4f5ef
     - equal
