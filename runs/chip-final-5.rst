===================
Run chip-final-5
===================

1 What was run
==============

The copy unit from its floorplan and the chip from synthesis with the new
gating RTL, in the main checkout with 8 threads: the copy unit to GDS and
its full ``signoff run``, the chip through detailed routing. The chip's
synthesis used the RTL of d5c7964 (the RTL is unchanged since), its
floorplan to routing the scripts of 501d4bf, and its eco stage the session
list of a6aadba. The chip run was not finished when the work of this round
landed: its eco sessions, fill, GDS, sign-off and own checks were not run,
so no chip figure below is a sign-off figure. Two earlier starts of the
same run were stopped at the tree, each for a fault it showed (rows 8 and
9 of the table of changes).

The layout carries these changes against chip-final-4.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Idle clock gating around one clock root (``lzs_root``, specification
       section 7.1): a control gate over every clk_core bank that ran on the
       ungated trunk, a history bus gate on clk_bus, 51 always-on registers
     - idle power 26.4% of full load in chip-final-4, 74% of it in clock
       buffers
   * - Root region east of the centre copy unit, fenced, holding every cell
       clocked straight from clk_core or clk_bus and the root gates' enable
       registers (74 cells)
     - the trunk ends at the root, and no always-on register is clocked
       across the die
   * - Sensor controller: enable held low after reset for longer than a
       conversion, results taken only of its own conversions, registers
       cleared by rst_n at once; the sensor model starts no conversion at
       time 0
     - copy unit gatesim, run regs from random starts seed1 and seed2
   * - Board load 9.5 pF in both chip SDCs; routing top layer TopMetal2 at
       the chip (locked limits)
     - hs_data pads at 10.39 pF against their 10 pF tables
   * - Layer resistance and capacitance of the chip's estimates fitted to
       the slow extraction of chip-final-4 (flow/sweetgale/layer_rc.tcl,
       runs/rc-correlation.rst)
     - global-route estimate 1.2 ns optimistic on the 20 worst routed paths
   * - SRAM read registers placed beside the SRAM output pins
     - slot read data nets buffered across the channel at placement
   * - Hold guard: fast sessions keep hold cells off endpoints with less
       than 0.15 ns of setup slack at slow
     - hold cells on setup-critical paths (chip-final-1)
   * - Shift SDC: the scan flops' D arcs are off in shift mode
     - shift hold repair put about 6 ns of delay cells on the event FIFO
       crossing, 2.1 ns of func setup lost at CTS
   * - The always-on tree is not delayed to the gated trees' arrival
     - engine reset recovery -2.7 ns after the tree
   * - Slew and load repair at the start of every eco session; no eco
       session at shift, slow
     - slew repair only at slow before; shift setup slack above 1.9 ns
   * - Fixes committed after chip-final-4: SRAM clock chains cleared of
       repair buffers (46c8b8b, 76cdc62), synchronizer first stages kept off
       chain ends and a 0.3 ns port balance step (cd13783), fitted fill
       (e06bc16)
     - setup -0.062 ns, crossings, port skew, density


2 Result
========

The copy unit ends SIGNOFF PASS (28 items, commit e04b31a, its layout from
the scripts of 5c84c95). Every gatesim run passes from every random start on
both netlists, so its pending row was removed. Setup +0.152 ns, hold
+0.051 ns, as in chip-final-4.

The chip's figures by stage are listed below, func mode. Placement and the
tree's sessions use placement estimates. The global-route rows use the
routes of the stage's own session, and the sessions after it reopen the
database without routes, so their figure is again a placement estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - Hold at fast (ns)
     - Hold cells
     - Note
   * - placement
     - +0.164
     - -0.659 (repaired after the tree)
     - 0
     - 55% by the flow's area report
   * - tree, after its sessions
     - -0.269 (TNS -2.125)
     - +0.043
     - 1,018
     - 7 endpoints kept from hold repair by the guard
   * - global route, before repair
     - -7.624
     - not read
     - 1,018
     - worst endpoint u_core.u_root.control_enable_reg/D (-6.282 at the
       start of setup repair)
   * - global route, after repair
     - -2.143 (TNS -69.6)
     - not read
     - 1,018
     - setup repair ended at -1.374 on
       u_core.g_slot[1].u_sram.b_wdata[19]_reg/D; the reroute after it
       read -2.143
   * - global route, after the hold sessions (placement estimate)
     - -0.065
     - -0.337 (TNS -47.7)
     - 1,051
     - 14 endpoints kept from hold repair; 115 hold misses found, 7 cells
       inserted in the func, fast session
   * - detailed route, extracted (first eco session's input)
     - -1.878 (TNS -35.9)
     - -1.316 at slow (hold at fast not read)
     - 1,051
     - 0 router violations; the stage took about three hours, against 25
       to 35 minutes before

The global router ends with no overflow on any layer (4.93 m of wire).
The congestion map of that route is runs/chip-final-5-congestion.png and the
placed chip runs/chip-final-5-grt.png. The root region holds 74 cells
(1990 to 2090 um by 1373.7 to 1453.7 um), 384 SRAM read registers were
moved beside their pins, and the tree found 11 root gates in the region.
The tree report at slow gives clk_core insertion delays from 1.60 ns (the
bus divider) to 5.34 ns (reorder bank registers).

The global-route estimate after repair (-2.143 ns) was not yet within
0.15 ns of zero when routing started. Routing went ahead because the
fitted estimate reads about 1 ns pessimistic on the worst paths of
chip-final-4 (runs/rc-correlation.rst), and because the remaining misses
are the slot write data and control enable paths that the eco sessions
repair. The first eco session's extraction at slow read -1.878 ns, 0.27 ns
better than the global-route estimate. In chip-final-4 the same two figures
were -0.281 ns (a placement estimate) and -1.598 ns, so the estimate now
correlates within 0.3 ns, short of the 0.15 ns aimed at.

3 What failed or went unchecked
===============================

* The chip's eco, fill, GDS, sign-off, idle power, flat timing, scan flush,
  clock skew and utilization checks were not run on this layout. Idle power
  of the new gating is therefore not measured on a layout.
* The eco sessions were started and stopped at landing; their repair is
  not recorded.
* The gating runs (sleep, sleep_status, sensor_start) pass on RTL only.
