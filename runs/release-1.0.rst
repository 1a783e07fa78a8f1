=================
Run release-1.0
=================

1 What was run
==============

Release 1.0 is commit 0c07331. Its run has two parts:

* The layout. From the eco database of chip-final-6 (every stage up to eco
  built on an empty build folder in that run, with scripts whose input
  hashes are unchanged since), the new fix stage (flow/fix.tcl, section 2),
  finish and GDS ran with the scripts of 98ca700 at 7 threads
  (``make gds LEVEL=sweetgale``). The copy unit's fix stage found nothing
  to repair and passed its database through, so its final database and
  timing views kept their checksums and the chip did not start again.
* The sign-off. ``make signoff THREADS=14`` in a clean clone of 0c07331,
  whose build link pointed at that build folder. ``make`` found every stage
  up to date by its input hashes and ran both levels' ``signoff run`` and
  every own script in one sequence. 0c07331 differs from 98ca700 only in
  runs/signoff.csv and signoff/pending (section 4).

2 Fix stage
===========

chip-final-6 left setup -0.168 ns on one endpoint, 16 pins over the slew
limit and 19 over the load limit at slow, and 4 register clock pins over
the 150 ps clock slew limit at typ. The eco stage runs ``repair_design``
on extracted parasitics, where it sizes and buffers without wire
parasitics (``[WARNING EST-0027] no estimated parasitics``): in the last
func, slow eco session it found 22 load violations, inserted 5 buffers and
reported none left, while the nets kept their long routes. The eco stage's
own extraction (nominal rules, capacitance times 1.12 at slow) read the
same violators and the same -0.168 ns as sign-off on that layout.

The nets were long because their drivers stand far from their loads:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins' box, half perimeter
     - Routed
     - Cause
   * - u_root.holdoff_next[2] (nor2_2, 318 fF, the setup miss)
     - 635 um
     - 1,391 um
     - the root region's register, its logic 600 um west
   * - hr_data[19] (register to a copy unit pin, 371 fF)
     - 917 um
     - 1,829 um
     - crossbar and history registers fan out to the copy units
   * - hr_addr[15] (copy unit pin to 8 gates, 736 fF, slew 2.59 ns)
     - 1,393 um
     - 3,152 um
     - one copy unit output read by both slot columns
   * - net10478 (clock, 3 sinks over the limit at 775 ps)
     - 250 um
     - 2,940 um
     - the global route runs east over the slot SRAMs and back

The congestion map (runs/release-1.0-congestion.png) shows the centre
column between the copy units and the slot columns full on every layer.
A new global route of net10478 alone, in a trial on the eco database, took
3,658 um of guides, so rerouting is no cure there.

flow/fix.tcl therefore edits net by net, in rounds, each after an
extraction:

* a signal net over a Liberty slew or load limit at slow gets a buffer
  beside its driver (sg13g2_buf_4, sg13g2_buf_8 above 0.5 pF) that takes
  over every load; at a copy unit's pin the buffer gets an antenna diode
  beside its input, as every gate that a copy unit drives has one;
* a clock net whose register clock pins break 150 ps at typ gets a clock
  buffer (sg13g2_buf_8) at those pins, which takes over every load within
  100 um of them, so the long wire ends on one buffer input;
* only new cells are placed; their nets are routed again by incremental
  global route and the detailed router, with the antenna loop of the eco
  stage; pad nets are left to their delay tables, as sign-off judges them.

Round 1 buffered 20 signal nets (19 with sg13g2_buf_4, the copy unit pin
with sg13g2_buf_8 and a diode) and 2 clock nets; the router ended with 0
violations and antenna repair with none. Round 2 found nothing to repair.
The stage took 19 minutes at 7 threads. Figures from the stage's own
extraction, at slow unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (eco database)
     - After round 1
   * - setup, func
     - -0.168 ns
     - +0.201 ns
   * - hold at slow, func
     - +0.119 ns
     - +0.119 ns
   * - signal nets over a Liberty slew or load limit, pads left out
     - 20
     - 0
   * - register clock pins over 150 ps at typ (worst)
     - 4 (0.775 ns)
     - 0 (0.138 ns)

The worst setup path is still the engine reset into the root region's
hold-off counter, now at +0.201 ns (holdoff[1]), with its three hold cells
on the shared segment; the nor2_2 now drives the buffer placed beside it.

3 Sign-off
==========

``make signoff`` summary (build/signoff/steps.txt of the run):

.. code-block:: text

   PASS  lzs_copy
   PASS  sweetgale
   PASS  floorplan
   PASS  scan_flush
   PASS  scan_flush_bad
   PASS  xcheck
   PASS  flat_timing
   PASS  flat_timing_bad
   PASS  utilization
   PASS  gate_workload
   PASS  idle_power
   PASS  idle_power_bad
   PASS  clock_skew

.. code-block:: text

   SIGNOFF PASS lzs_copy: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sweetgale: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - lzs_copy
     - sweetgale
     - chip-final-6 (chip)
   * - setup, func, slow
     - +0.152 ns
     - +0.201 ns (engine_sync_reg to u_root.holdoff[1])
     - -0.168 ns
   * - hold, worst corner
     - +0.051 ns
     - +0.036 ns (func, fast); +0.040 ns (shift, fast)
     - +0.037 ns
   * - setup, shift, slow
     - passes
     - +2.076 ns
     - +2.08 ns
   * - slew and load over the limits
     - 0
     - 0 (pad pins held to their tables)
     - 16 and 19 pins
   * - register clock slew at typ
     - 43 ps
     - 137.5 ps (limit 150)
     - 774.65 ps
   * - DRC, LVS, antenna, gatesim, equiv
     - pass
     - pass (DRC with density rules, 38 minutes)
     - pass
   * - power on the workload
     - 2.27 mW
     - 66.8 mW
     - 66.8 mW
   * - static IR drop
     - 0.017%
     - 0.275% VDD (3.30 mV), 0.230% VSS (2.77 mV)
     - 0.276% VDD
   * - coverage (lines, branches)
     - 98.7%, 98.8%
     - 99.1%, 98.1%
     - 99.1%, 98.1%
   * - mutants (all, control)
     - 30 of 30, 19 of 20
     - 26 of 30, 17 of 20
     - the same
   * - wire length
     -
     - 4.18 m
     - 4.19 m

The drop maps are runs/release-1.0-ir-vdd.png and
runs/release-1.0-ir-vss.png (scripts/ir_map.py on sign-off's
ir/VDD.voltage.csv and ir/VSS.voltage.csv, 5 um bins).

4 Records
=========

Before the sign-off run, ``signoff run --only placement,routing,power,
slack,constrained,exceptions,clocks,electrical --record`` on the fixed
layout renewed 12 figures in runs/signoff.csv (setup slack, cell area,
wire length among them). Its slack, electrical and clocks checks failed
only on their pending rows, under which nothing failed, and ``make
own-flat`` passed; those rows and the flat timing row were removed
(0c07331). The record check of the full run then passed 26 of 26 items.

5 Own checks and hand-off
=========================

Own checks of the run, each with its bad case failing as it must:

* floorplan: sensor at (2849.28, 393.12) with its 30 um ring clear, pads
  on their sides, 8 chains, no signal wire above Metal5;
* scan flush: all 8 chains return their pattern (chains 0 to 5 hold 1,140
  to 1,143 flops, chain 6 275, chain 7 63);
* four-state reset check: pass;
* flat timing: setup +0.201 ns (func, slow), hold +0.119 ns (func, slow),
  +0.019 ns (func, fast), +0.028 ns (shift, fast);
* utilization: 53.2% of the 5.324 mm2 core (target 53 +/- 3);
* idle power: 2.342 mW idle against 19.240 mW at full load, 12.2% (limit
  15%);
* clock skew: pass.

Hand-off on the release layout, built into build/handoff/:
``make handoff RUN=release-1.0`` (doc/handoff_manifest.rst), ``make pads``
(doc/pads.rst; every bonding rule met) and ``make sensor-check`` (every
layout, view and timing item passes, and the own slack on the sensor's
arcs agrees with sign-off), and ``make reports RUN=release-1.0
REPORTS_COMMIT=0c07331`` (doc/timing_report.rst with the worst paths per
mode, corner and check, doc/power_report.rst).

6 What was not run or stays open
================================

* The release commit was not rebuilt from an empty build folder in this
  round: the clean clone reused the build folder, whose stages up to eco
  come from chip-final-6's build on an empty folder. Such a rebuild takes
  about five hours on this machine (detailed routing about two).
* ``signoff run --release`` was started on both levels and stopped before
  it finished, for time; the release bars were not judged.
* The fix stage's trial of a new global route for the detoured clock net
  was not kept: the clock buffers at the sinks stand in for it, and the
  congestion of the centre column that causes the detour stays.
* flow/antenna.tcl, the antenna loop that would keep the router's workers
  small after antenna repair, is still neither run nor committed.
* Two root-gate mutants survive (the spill gate's enable and the
  ``copy_enable != 0`` term stuck at 1): a gate stuck open changes power
  and not function, and the sign-off bench may not probe inside the design.
* The sensor's AVDD and AVSS reach it through the analog pads' padres pin,
  about 587 ohm in series (doc/sensor.rst).
* flow/fix.tcl repeats three helpers of flow/eco.tcl (find_inst,
  clear_congested_guides and the guides made around a net's pins). Moving
  them into a shared file would change the eco stage's input hash and run
  that stage again, so they stay repeated until the eco stage next changes.
