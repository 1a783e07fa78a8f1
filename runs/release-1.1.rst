=================
Run release-1.1
=================

1 What was run
==============

Release 1.1 is commit 4fa0277. Its layout is that of release 1.0, built
again from an empty build folder, and its sign-off is judged at the
release bars. The run has three parts:

* The rebuild. A clean clone of e8808e9 into an empty folder, followed by
  ``make signoff THREADS=14`` as the README gives it, in one sequence. From
  e8808e9 on, every flow stage runs at the thread count that release 1.0's
  run used for it (mk/flow.mk), whatever ``THREADS`` says: 8 for the copy
  unit and for the chip up to global route, 12 for the chip's detailed
  route, 14 for its eco stage and 7 for fix, finish and GDS. e8808e9
  differs from 0c07331 only in mk/flow.mk, the README and records.
* The release bars. ``signoff run --release`` on both levels at commit
  4fa0277, on the rebuilt layout, the copy unit first, each into its own
  folder.
* The own checks of ``make signoff`` on the rebuilt layout.

Between e8808e9 and 4fa0277 only benches, sign-off configuration,
records and documents changed (section 3). No flow script or flow
configuration changed, so the layout of the rebuild is the layout of
4fa0277. One input of the copy unit's synthesis stage did change: its
design file (designs/lzs_copy.json), whose bench section is now the unit
bench. ``make`` at 4fa0277 therefore runs that stage again, and since
synthesis reads only the RTL list of that file and gives the same netlist
(1_synth.v is equal in every build so far), every later stage stays up to
date by its input hashes. This was reasoned from the stage hashes and not
run.

2 Rebuild from an empty folder
==============================

The clone was made at 15:22 and ``make signoff THREADS=14`` ran as one
sequence, with the release-bar runs, a CI run and function runs of
section 3 beside it at times. The copy unit was at GDS and signed off in
14 minutes. The chip's layout stages then took 4 hours 15 minutes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stages
     - Threads
     - Finished
   * - synthesis to clock tree
     - 8
     - 15:40
   * - global route
     - 8
     - 16:04
   * - detailed route
     - 12
     - 18:17 (2 h 13 min)
   * - eco (five sessions)
     - 14
     - 19:29 (72 min)
   * - fix, finish, GDS
     - 7
     - 19:51

The detailed router repeated release 1.0's route iteration by iteration:
all 76 iterations, those after antenna repair included, gave the same
violation counts.

Every database, netlist and DEF of the rebuild equals release 1.0's, byte
for byte. The SPEF files differ only in their DATE line and the GDS files
in the time stamps of their library and structure records. The table
gives the first 12 digits of each file's MD5 sum, with the SPEF DATE line
and the GDS time stamps left out, for release 1.0 (build of run
release-1.0) and the rebuild, which are equal in every row.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - lzs_copy
     - sweetgale
   * - 1_synth.v
     - equal, e835d2768124
     - equal, ebb90ecc1e38
   * - 2_floorplan.odb
     - equal, e6b18055a543
     - equal, df353e1c8719
   * - 3_pdn.odb
     - equal, a3ecbac89c1f
     - equal, 47607ce4ca67
   * - 4_place.odb
     - equal, fa73df716daf
     - equal, bf5e5ca477df
   * - 5_1_cts.odb
     - equal, 0b93da55558b
     - equal, 869255938663
   * - 5_2_grt.odb
     - equal, 41b1b3da1b3e
     - equal, 704ec19ce72f
   * - 5_3_route.odb
     - equal, 21f10f2efd54
     - equal, 3dabb392abc8
   * - 5_4_eco.odb
     - equal, 21f10f2efd54
     - equal, 1906def06ddc
   * - 5_5_fix.odb
     - equal, 21f10f2efd54
     - equal, 85c64b1e7875
   * - 6_final.odb
     - equal, 38d3e45039c9
     - equal, 75279408dcf9
   * - 6_final.v
     - equal, c6956e634953
     - equal, 2b1ded16cec6
   * - 6_final.def
     - equal, 703114c4c748
     - equal, ac058074af38
   * - 6_final_slow.spef
     - equal, 2059c94213ee
     - equal, 24ac3b9e8005
   * - 6_final_typ.spef
     - equal, 5a2b0f65ac1f
     - equal, 56d92ea3518c
   * - 6_final_fast.spef
     - equal, 786f7ded5b88
     - equal, a28abdf112e1
   * - 6_final.gds
     - equal, cf2d18e2796d
     - equal, a330ee34d2fe
   * - views/lzs_copy.lef
     - equal, 482191d3c912
     - not built
   * - views/lzs_copy_slow.lib
     - equal, 45ea1f3545aa
     - not built
   * - views/lzs_copy_typ.lib
     - equal, 8f0786208e77
     - not built
   * - views/lzs_copy_fast.lib
     - equal, a258060235ec
     - not built

The sign-off of the rebuild (``make signoff`` at e8808e9, the chip's
``signoff run`` at ``-j 14`` with the release-bar run beside it):

.. code-block:: text

   SIGNOFF PASS lzs_copy: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sweetgale: 31 passed; not applicable: frozen, rebuilt, faults

The locked limits could not be found from the clone's folder when the
copy unit's sign-off ran, so its lock check was not applicable there. They
could before the chip's, whose lock check passed, as did both levels' lock
checks of section 4. The record check passed
25 of 25 items at the copy unit and 26 of 26 at the chip, so every
recorded figure of release 1.0 came out again within its tolerance.

3 Changes for the release bars
==============================

``signoff run --release`` on release 1.0 failed two checks: mutants at
both levels and, through the copy unit's report, levels at the chip. A
release counts no extra bench, and both levels had one there:

* The copy unit was tested where it stands, in the chip bench, with its
  own unit bench as an extra bench. The chip bench alone caught 25 of the
  unit's 30 mutants (83.3%, bar 85%). The unit bench is now the unit's
  sign-off bench (designs/lzs_copy.json), and it catches 30 of 30 and 19 of
  20 in control logic, with coverage of 98.7% of lines and 98.8% of
  branches. Its first run (tokens, seed 1) keeps the unit busy without
  back-pressure and gives 6.206 mW against 2.274 mW on the chip's
  workload. The chip counts each copy unit at its own sign-off's power,
  so the chip's figure rose from 66.8 to 78.6 mW, an upper bound for the
  copy units. Both figures were recorded with ``--record``.
* The chip's misses run, the only run that caught ``lzs_regs.sv:153``, is
  an extra bench, so the twelve runs alone caught 25 of 30. The rst_core
  run now ends with two core resets on an idle chip around one short frame
  and checks that STATUS reads idle after each. It catches
  ``lzs_ingress.sv:409`` (the ingress release follower without reset),
  which kept counting through the old reset. The twelve runs now catch 26
  of 30 (86.7%), 27 of 30 with the misses run.

The gate monitor of ``make bench-gating`` now also checks that each root
gated clock passes exactly the edges its enable allows, and catches the
four gate survivors of the sign-off bench (doc/verification.rst section
6.1).

4 Release bars
==============

``signoff run signoff/lzs_copy.toml --release`` and then
``signoff run signoff/sweetgale.toml --release``, each into its own
folder, in a clean clone of 4fa0277 whose build folder linked both levels'
results of the rebuild:

.. code-block:: text

   SIGNOFF PASS lzs_copy: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sweetgale: 31 passed; not applicable: frozen, rebuilt, faults

The chip run took 32 minutes at ``-j 6`` (DRC with density rules the
longest part). The lock check compared both levels with the locked limits
and passed. The figures that differ from release 1.0's sign-off are
listed below. Timing, area, wire length and every other recorded figure
are unchanged, and the record check passed 14 of 14 items at the copy
unit and 26 of 26 at the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release 1.0 (normal bars)
     - release 1.1 (release bars)
   * - copy unit power (its bench's first run)
     - 2.274 mW (chip workload)
     - 6.206 mW (unit bench, tokens, seed 1)
   * - chip power on the workload
     - 66.81 mW
     - 78.61 mW
   * - chip static IR drop, VDD and VSS
     - 0.275%, 0.230%
     - 0.400% (4.80 mV), 0.337% (4.04 mV)
   * - copy unit static IR drop, VSS and VDD
     - 0.017%
     - 0.047%, 0.041%
   * - copy unit mutants (all, control)
     - 30 of 30, 19 of 20 (unit bench as extra bench)
     - 30 of 30, 19 of 20
   * - chip mutants (all, control), counted
     - 26 of 30, 17 of 20 (misses run included)
     - 26 of 30 (86.7%, bar 85%), 17 of 20

The drop rose with the copy units' power, which the chip takes from the
copy unit's own sign-off. Coverage is unchanged at both levels (chip 99.1%
of lines and 98.1% of branches, copy unit 98.7% and 98.8%).

5 Own checks
============

``make signoff`` of the rebuild ended after 5 hours 30 minutes with rc 0
and this summary (build/signoff/steps.txt):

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

Their figures equal release 1.0's: flat setup +0.201 ns (func, slow) and
+2.076 ns (shift, slow), flat hold +0.019 ns (func, fast) and +0.028 ns
(shift, fast), utilization 53.2% of the 5.324 mm2 core, and idle power
2.342 mW against 19.240 mW at full load (12.2%, limit 15%). The own
checks read only the layout and the RTL, so they hold for 4fa0277 too.

``make handoff RUN=release-1.1`` in the clone of 4fa0277 built the
hand-off from the rebuilt layout and its check passed
(doc/handoff_manifest.rst). Only the files that carry a time stamp (the
GDS and SPEF files) have other checksums than in release 1.0's manifest.
``make reports RUN=release-1.1 REPORTS_COMMIT=4fa0277`` took the
release-bar sign-off and the rebuild's own checks and wrote
doc/timing_report.rst and doc/power_report.rst; its clock sessions passed
at slow, typ and fast. The drop maps runs/release-1.1-ir-vdd.png and
runs/release-1.1-ir-vss.png come from scripts/ir_map.py on that sign-off's
node voltages (5 um bins).

``.ci/run`` passed on a clean clone of 4fa0277 with an empty HOME (rc 0,
1,224 s, with the rebuild's detailed route running beside it).

6 What was not run or stays open
================================

* The sensor's AVDD and AVSS still reach it through the analog pads'
  padres pin, about 587 ohm in series. The pad pin's core-side port on
  Metal2, which has no resistor, is the connection for a later layout
  (doc/sensor.rst section 3). The sheet gives no supply current, so the
  drop across the resistor is not judged.
* The rebuild's ``make signoff`` ran the sign-off of e8808e9, whose copy
  unit was still tested in the chip bench. The release bars were judged
  at 4fa0277 by ``signoff run --release`` on the same layout, and
  ``make signoff`` as one sequence was not run again at 4fa0277.
* Clock nets that detour through the congested centre column are patched
  with buffers at their sinks (release 1.0, section 2); the congestion
  stays.
* flow/antenna.tcl, the antenna loop that would keep the router's workers
  small after antenna repair, is neither run nor committed. The route
  stage still spends about 50 minutes in two single-worker iterations.
* Six chip mutants survive the sign-off bench. Four keep a root clock gate
  open and are caught by the gate monitor of ``make bench-gating``. Two
  change no output pin (doc/verification.rst section 6.1).
* flow/fix.tcl repeats three helpers of flow/eco.tcl, which stay repeated
  until the eco stage next changes.
