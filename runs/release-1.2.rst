=================
Run release-1.2
=================

1 What was run
==============

Release 1.2 is commit 41a30f4. It moves the sensor's AVDD and AVSS from the
padres pin of their sg13g2_IOPadAnalog pads, behind the kit's 586.9 ohm
series resistor, onto the pad pin's core-side port, which has no resistor.
Release 1.1's base layers are kept, as after a base-layer tape-out, and the
change is made on metal alone by one scripted stage on release 1.1's final
database. Release 1.1 connected the supplies over 0.5 um Metal2 wires of
38.5 ohm (AVDD) and 21.2 ohm (AVSS) behind that resistor, so about 1 mA of
sensor current would have cost 0.6 V (doc/sensor.rst section 3).

The run has four parts, all in one build folder that started empty on a
fresh machine:

* The base layout. ``make gds LEVEL=sweetgale THREADS=14`` at 544bdd1,
  whose RTL and stage scripts are release 1.1's, rebuilt both levels from
  synthesis to GDS.
* The ECO. ``make eco-layout`` ran flow/sensor_eco.tcl on the base
  layout's final database, then the flow's own finish and GDS stages, in
  build/sweetgale_eco1.
* The release bars. ``signoff run --release`` on lzs_copy, on sweetgale
  (the base layout) and on sweetgale_eco1 (the ECO layout), each into its
  own folder under build/signoff.
* The own checks and the sensor check on the ECO layout.

Later, ``make signoff`` ran as one sequence in a clean clone with no build
folder (section 7). It rebuilt every file of the release equal to the
build above, and its hand-off manifest and pad list are the committed ones.

2 Base layout
=============

Every database, netlist, DEF, SPEF and GDS of the rebuild equals release
1.1's (runs/release-1.1.rst, section 2), the SPEF DATE lines and the GDS
time stamps aside. The chip's files are listed below with the first 12
digits of their MD5 sums.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - release 1.1
     - this build
   * - 5_2_grt.odb
     - 704ec19ce72f
     - 704ec19ce72f (second run of the stage, see below)
   * - 5_3_route.odb
     - 3dabb392abc8
     - 3dabb392abc8
   * - 5_4_eco.odb
     - 1906def06ddc
     - 1906def06ddc
   * - 5_5_fix.odb
     - 85c64b1e7875
     - 85c64b1e7875
   * - 6_final.odb
     - 75279408dcf9
     - 75279408dcf9
   * - 6_final.v
     - 2b1ded16cec6
     - 2b1ded16cec6
   * - 6_final.def
     - ac058074af38
     - ac058074af38
   * - 6_final_slow.spef, _typ, _fast
     - 24ac3b9e8005, 56d92ea3518c, a28abdf112e1
     - equal
   * - 6_final.gds
     - a330ee34d2fe
     - a330ee34d2fe

The copy unit's files and the chip's stages up to the clock tree were
equal at once. The chip's global route stage was not: its first run gave
9549d00e275c. The stage was run again alone at the same 8 threads, from the
same clock tree database, and gave 704ec19ce72f, release 1.1's database.
That database replaced the first one, and detailed routing started again
from it. The cause of the first result was not found: the stage's inputs
were equal, both runs shared the machine with other work, and no other
stage has shown it in this run or in release 1.1's rebuild. The global
route stage therefore repeats release 1.1 only most of the time, and a
rebuild must compare its checksums with this table.

3 The ECO stage
===============

flow/sensor_eco.tcl reads the base layout's 6_final.odb and, for each
supply, removes the net (AVDD or AVSS) that joined the sensor pin to
padres with its wire, joins the sensor pin to the net of the pad's pad
pin (sens_avdd or sens_avss, which becomes a supply net of its own) and
draws the strap on Metal2. The ports keep their signal use, so the netlist
without supply pins keeps them, as the RTL has them. The stage then looks
for wires of other nets within the wide-metal spacing of the straps, and
would route only those again on metal. It found none, so no signal net was
routed again. It fails if a cell is added, removed, moved or resized, or if
a signal net loses its wires. Its database goes through the flow's finish
stage (filler placement, which found nothing to add, extraction and the
timing reports) and GDS stage (seal ring and fill) unchanged, and the
netlist with supply pins is written beside the finish stage's netlist.

.. code-block:: text

   eco: AVDD joined u_core.u_sensor/avdd, u_pad_sens_avdd/padres, removed
   eco: avdd on sens_avdd from u_pad_sens_avdd port 3152.105 319.000 3176.875 320.000 to pin 3064.600 393.120 3074.600 395.120
   eco: sens_avdd strap Metal2 3152.105 319.000 3176.875 363.120
   eco: sens_avdd strap Metal2 3064.600 321.000 3074.600 395.120
   eco: sens_avdd strap Metal2 3064.600 321.000 3176.875 341.460
   eco: sens_avdd strap Metal2 3064.600 342.660 3176.875 363.120
   eco: 0 signal nets in the straps' way
   cells added, removed, moved or resized: 0
   signal nets without wires: 0 nets lost their wires, 0 were without wires at the start

The first form of the strap filled the 42 um band as one plate. A
rehearsal of the stage on the routed database, with its own finish, GDS
and sign-off checks, failed one DRC rule there, Slt.c.M2 (Metal2 wider than
30 um needs slits), at the middle of each plate. The band is now crossed
by two strips of 20.46 um with a 1.2 um gap, joined at one end by the
riser at the port's 24.77 um width and at the other by the corridor. That
rehearsal also passed LVS, grid, IR, antenna and equivalence on the ECO
straps, and showed that the routed database holds 15 hold-cell nets
without wires, which the eco stage routes later, so the ECO stage now
compares the unrouted nets with its start.

The frozen check of the ECO sign-off compares the ECO layout with the base
layout's 6_final.odb. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
   * - nets_rerouted
     - 4 (AVDD and AVSS removed, sens_avdd and sens_avss drawn)
   * - base_layers, placement, ports, pins, pin_order, outline, clock_tree
     - 0 changes each
   * - logic
     - 2 changes, both listed (the padres pins of the two pads left open)
   * - Metal1 to TopMetal2 and every via layer
     - 0 changes outside the four listed nets, Metal2 4 listed changes

4 Sensor supplies
=================

``make sensor-check`` on the ECO layout solves each strap as a resistor
grid of 0.25 um on the drawn shapes, with the slow corner's sheet
resistance (Metal2 0.103 ohm per square, the maximum of the SG13G2 Process
Specification, section 2.13). The resistance inside the pad, from the bond
pad to the core-side port, comes from ``make pad-resistance`` on the kit's
layout of the cell.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 12 14 16 16

   * - Rail
     - Band
     - Corridor
     - Vias
     - Total (limit 1 ohm)
     - Drop at 5 mA
     - Inside the pad
   * - avdd
     - 0.375 ohm
     - 0.309 ohm
     - 0
     - 0.684 ohm
     - 3.4 mV
     - 3.346 ohm
   * - avss
     - 0.258 ohm
     - 0.309 ohm
     - 0
     - 0.567 ohm
     - 2.8 mV
     - 3.346 ohm

The narrowest section of each strap is the 10 um corridor, which carries
0.5 mA/um at 5 mA against the technology LEF's 2 mA/um. The specification
states no temperature for its maximum sheet resistance. If it were taken
at 25 C and heated to 125 C with Metal2's 3,500 ppm/K, the straps would
read at most 0.924 and 0.766 ohm. From bond pad to sensor pin each rail
sees about 4 ohm, 20 mV at 5 mA, most of it inside the pad, outside the
1 ohm target. The check's lines, cut after the drop:

.. code-block:: text

   PASS  aout_joined    sens_aout_core (SIGNAL) from u_pad_sens_aout/padres, 5 shapes, 116 um, narrowest 0.20 um, joined to the pin
   PASS  avdd_port      sens_avdd (POWER), 4 shapes, on the pad pin's net and its core-side port, clear of padres; padres open
   PASS  avdd_resistance 0.684 ohm from u_pad_sens_avdd's core-side port to the pin (band 0.375, corridor 0.309, vias 0.000), 3.42 mV at 5 mA; limit 1 ohm, slow co
   PASS  avdd_width     narrowest section at 5 mA: Metal2 0.50 mA/um, as a 10.00 um strap (limit 2 mA/um, 2.50 um)
   PASS  avss_port      sens_avss (GROUND), 4 shapes, on the pad pin's net and its core-side port, clear of padres; padres open
   PASS  avss_resistance 0.567 ohm from u_pad_sens_avss's core-side port to the pin (band 0.258, corridor 0.309, vias 0.000), 2.84 mV at 5 mA; limit 1 ohm, slow co
   PASS  avss_width     narrowest section at 5 mA: Metal2 0.50 mA/um, as a 10.00 um strap (limit 2 mA/um, 2.50 um)

On release 1.1's layout (``make sensor-base-bad``) the same check fails
every supply item, with its figures taken from padres:

.. code-block:: text

   FAIL  avdd_port      AVDD (POWER), 3 shapes, not on u_pad_sens_avdd/pad (sens_avdd); no wire on the core-side port; a wire on padres; padres shares a net with t
   FAIL  avdd_resistance 38.507 ohm from u_pad_sens_avdd's padres to the pin (band 32.353, corridor 6.154, vias 0.000), 192.54 mV at 5 mA; limit 1 ohm, slow corner
   FAIL  avdd_width     narrowest section at 5 mA: Metal2 10.00 mA/um, as a 0.50 um strap (limit 2 mA/um, 2.50 um); Metal2 above its limit
   FAIL  avss_port      AVSS (GROUND), 3 shapes, not on u_pad_sens_avss/pad (sens_avss); no wire on the core-side port; a wire on padres; padres shares a net with
   FAIL  avss_resistance 21.203 ohm from u_pad_sens_avss's padres to the pin (band 15.049, corridor 6.154, vias 0.000), 106.02 mV at 5 mA; limit 1 ohm, slow corner
   FAIL  avss_width     narrowest section at 5 mA: Metal2 10.00 mA/um, as a 0.50 um strap (limit 2 mA/um, 2.50 um); Metal2 above its limit

The southeast corner of both GDS files is drawn below by ``make
corner-picture`` in this run: release 1.1 on the left with the 0.5 um wires
to padres, release 1.2 on the right with the straps from the port, the
window of the band above and the whole corner below.

.. figure:: release-1.2-corner.png
   :width: 100%

   Sensor corner of release 1.1 and release 1.2 (run release-1.2)

5 Release bars
==============

``signoff run --release`` on each configuration, into build/signoff/NAME,
with the copy unit first so that the chip's levels check reads its report:

.. code-block:: text

   SIGNOFF PASS lzs_copy: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sweetgale: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sweetgale_eco1: 32 passed; not applicable: rebuilt, faults

The base and ECO runs ran side by side at ``-j 6`` and took about 31 and
26 minutes. Both checked the kit's main DRC rules, density included; the
kit's extra rules are left out of a release of over 10,000 cells, as the
sign-off tool states. The ECO run's frozen check passed 22 of 22 items, its
goals held cells_added, cells_removed, cells_resized and cells_moved at 0,
and LVS compared the GDS with the ECO database, so the sensor's supply pins
on the bond-pad nets and the open padres pins (DR-30). Its record check
passed 26 of 26 items against figures that two ``--only ... --record``
runs on the ECO layout wrote before it (runs/signoff.csv).

The figures of the ECO run equal the base run's except those listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - sweetgale (release 1.1 layout)
     - sweetgale_eco1
   * - nets_rerouted
     - not judged
     - 4
   * - chip power on the workload
     - 78.61 mW
     - 94.94 mW
   * - frozen, goals
     - not applicable
     - passed

Setup slack (+0.201 ns func, +2.076 ns shift), hold slack (+0.036 ns func,
+0.040 ns shift), IR drop (0.400% on VDD), wire length, areas, coverage
(99.1% of lines, 98.1% of branches) and mutants (26 of 30, 17 of 20 in
control) are equal. The power rose by 16.3 mW because sign-off now gives
each supply pad, u_pad_sens_avdd and u_pad_sens_avss, 8.17 mW of switching
power: their bond-pad nets are supply nets in the ECO layout, and the
power check annotates them with its default activity at the 9.5 pF board
load of every port, where the base layout's analog port entry had held
them at none. A supply does not switch, so the chip's power is that of
release 1.1 and the ECO figure overstates it by these 16.3 mW. The entry
cannot name the two ports in the ECO configuration, where it matched no
timing port and stopped the electrical, clock and constraint checks of a
first ECO run.

6 Own checks
============

The own checks ran on the ECO layout, each with its bad case where it has
one, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - floorplan
     - every check passed
   * - scan flush, bad cases
     - all 8 chains return their pattern (SCAN PASS); the broken netlists fail
   * - four-state reset check, bad case
     - pass; the unreset byte pointer fails
   * - flat timing, bad case
     - setup +0.201 ns (func, slow), +2.076 ns (shift, slow); hold +0.019 ns
       (func, fast), +0.028 ns (shift, fast)
   * - utilization, bad case
     - 53.2% of 5.324 mm2
   * - gate workload
     - pass
   * - idle power, bad case
     - 2.342 mW idle against 19.240 mW at full load, 12.2% (limit 15%)
   * - clock skew, bad case
     - every window met
   * - sensor check, bad cases
     - layout (section 4), views and timing pass; the moved sensor, broken
       chip, shrunk abstract, narrowed strap, straps on padres and release
       1.1's supplies fail as they must. The chip's slack on every sensor
       arc equals run release-1.0's, and the en arc agrees with sign-off
   * - pad resistance
     - 3.346 ohm at a 0.125 um grid, 3.345 ohm at 0.25 um; the solver's
       self-test passes and fails a wrong corner

``make handoff RUN=release-1.2`` took the ECO layout's files, its netlist
with supply pins among them, and its check passed
(doc/handoff_manifest.rst). ``make pads`` drew doc/pads.rst and
doc/bonding.png from the ECO database, and ``make reports RUN=release-1.2``
wrote doc/timing_report.rst and doc/power_report.rst from the ECO run's
sign-off and the own checks.

``.ci/run`` runs the ECO stage on the placed chip and the sensor check's
supply bad cases on it, and the pad resistance solver's bad case. It
passed on a clean clone of 3c6e809 with an empty HOME (rc 0, 16 minutes),
and again on a clean clone of d295944, which holds 41a30f4 and its records
(rc 0, 19 minutes 30 seconds, with ``make signoff`` running beside it).

7 make signoff from a clean checkout
====================================

``make signoff THREADS=14`` ran as one sequence in a clean clone of
5b2bac5, whose RTL, stage scripts and sign-off configurations are release
1.2's; that commit only let the two chip sign-off runs and the own checks
run side by side once both layouts were built. The clone's build folder
did not exist before the run. It started at 10:57:53 and ended at 15:52:48
(4 hours 55 minutes) with exit status 2: two steps of the sequence failed,
for the causes below. The hand-off, the pad list and the reports were then
made from its results.

.. code-block:: text

   PASS  lzs_copy                SIGNOFF PASS lzs_copy: 27 passed
   PASS  sweetgale_layout        make gds LEVEL=sweetgale
   PASS  sweetgale_eco1_layout   make eco-layout
   FAIL  sweetgale               SIGNOFF FAIL: 30 passed; failed: rtl
   FAIL  sweetgale_eco1          SIGNOFF FAIL: 31 passed; failed: rtl
   PASS  floorplan
   FAIL  sensor                  the ECO sign-off's timing tables were not yet written
   PASS  scan_flush, scan_flush_bad, xcheck, flat_timing, flat_timing_bad,
         utilization, gate_workload, idle_power, idle_power_bad, clock_skew

**Files.** Every file that the sequence built equals release 1.2's build
(section 2 and the ECO layout of section 3): every stage database of both
levels, the netlists, DEFs, the copy unit's views, the SPEF files with
their DATE lines left out, and the three GDS files with their time stamps
left out (lzs_copy cf2d18e2796d, sweetgale a330ee34d2fe, sweetgale_eco1
2fb1cc0cd209). The one exception is the chip's 5_2_grt.odb: as in section
2, the first run of the global route stage in an empty folder gave
9549d00e275c in place of 704ec19ce72f. Both databases write the same DEF
and the same route guides, byte for byte, and the same stage logs; the
files differ in one internal table of the database, which holds one more
entry (28 bytes). Detailed routing from 9549d00e275c gave 3dabb392abc8,
release 1.1's routed database, and every later stage matched. Both global
route databases therefore lead to release 1.1's layout; the difference of
section 2 is in the file, not in the layout.

**rtl.** Both chip runs failed one item of the rtl check: "385 of 4767
registers' next states differ from the RTL", with "2 registers of the RTL
have no partner: u_core.u_sched.sp_issue, u_core.fo_valid". The netlists
are those that pass the check at the release bars (section 5: 4780 of
4788 registers proved, 7 of 7 items). In the sequence, the check's first
reading of the RTL ran from 15:07 to about 15:40; the sign-off tool then
read the RTL a second time, optimised (its rtl folder holds
read_slang-optimised beside read_slang-written), where registers merge,
and compared against that. At the release bars the first reading ended
after 22 minutes and no second one was made. The sequence ran both chip
sign-off runs, each with the kit's extra DRC decks of a run without
``--release``, beside the own checks on 15 cores. Both chip runs were run
again side by side without the own checks, and rtl failed the same way
after 33 minutes (2,032 s and 2,002 s). ``signoff run --only rtl`` on each configuration, the
two side by side with nothing else running but the short hand-off and
pad list steps, then passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 92 s     (sweetgale)
   PASS  rtl          7 of 7 items passed, 91 s     (sweetgale_eco1)

Every other check of both chip runs passed in the sequence, the record
check (26 of 26) among them. ``make signoff`` runs its steps one after the
other again (ae20df5), as in the ``make signoff`` that ran in release 1.2's
build folder after the release bars, where the chip's rtl check took 16
minutes (975 s) and passed.

**sensor.** The sensor check compares the chip's slack on the sensor's
arcs with the ECO layout's sign-off tables (timing/func/CORNER/sta.tsv).
With the own checks beside that sign-off, it ran before the tables were
written and failed on the six comparisons, as it must for a missing file;
every layout, resistance, width and view item passed. Run again on the
sequence's build with the tables of the sequence's ECO sign-off run, it
passed: "sensor slack: every arc met, sign-off agrees", exit 0.

**lock.** The clone had no locked limits beside it when the copy unit's
sign-off ran, so its lock check was not applicable ("there is no
../shared/lock, so nothing was compared"); they were made reachable before
the chip runs started, whose lock checks passed, and ``signoff lock`` in
the clone passed (0 of 2 locked files missing or changed).

**Views check.** scripts/check_views.py (added after 5b2bac5, so not in
the sequence) passed on the sequence's copy unit views: 212 delay tables
in each of slow, typ and fast, all in order.

**Hand-off, pads, reports.** On the sequence's build:

* ``make handoff RUN=release-1.2``: 0 faults. doc/handoff_manifest.rst is
  now this manifest (build checkout 5b2bac5). Its file sizes equal the
  earlier manifest's; the GDS and SPEF checksums differ by the files' time
  stamps and DATE lines only, as compared above.
* ``make pads PADS_RUN=release-1.2 PADS_COMMIT=5b2bac5``: every bonding
  rule met; doc/pads.rst differs from the committed list only in the
  commit of its heading, and doc/bonding.png is byte for byte the same.
* ``make reports RUN=release-1.2``: the timing and power reports read the
  sequence's sign-off folders. Every table equals the committed reports;
  the text differs in the commit and in the chip's verdict, FAIL for the
  rtl item above. doc/timing_report.rst and doc/power_report.rst stay
  those of the release bars (section 5), with the verdict PASS.

``.ci/run`` passed on a clean clone of dcc82ca, which holds the views
check's CI case, with an empty HOME (exit 0, 15 minutes 30 seconds).

8 What was not run or stays open
================================

* ``make signoff`` from a clean checkout (section 7) rebuilt every file of
  release 1.2, but did not pass as one sequence: both chip runs failed rtl
  after the sign-off tool's second, optimised reading of the RTL, and the
  sensor check ran before the tables it reads. Each passed when run again
  on that build. The sequential recipe of ae20df5 has not been run from a
  clean checkout; at this run's pace it takes about 6 hours 30 minutes.
* The rtl check's verdict depends on how long its first reading takes: on
  a loaded machine the sign-off tool reads the RTL again optimised and
  fails registers that pass otherwise. Its configuration was not changed.
* DR-29 stays open: the analog team must confirm a rail clamp between avdd
  and avss inside the sensor and its rating (doc/sensor.rst section 3.2).
  The next full layout places a clamp beside the pads if it is not.
* The 5 mA per rail is an assumption, since the sheet gives no supply
  current; the analog team must confirm it.
* The floorplan script still draws release 1.1's connection, and the RTL
  comment on the two pads still describes it. The next full layout takes
  the ECO's connection into flow/sweetgale/macros.tcl (DR-30).
* The chip's power figure of the ECO run overstates the real one by
  16.3 mW (section 5).
* The global route stage gives 9549d00e275c when run in an empty folder and
  gave 704ec19ce72f when run again (sections 2 and 7). Both lead to the
  same DEF, guides and routed database; why the file differs was not
  found.
* Clock nets that detour through the congested centre column are still
  patched with buffers at their sinks, and the estimate-to-routed
  correlation stays at -2.555 ns against -1.598 ns (chip-final-4) against
  the 0.15 ns target (runs/rc-correlation.rst). Both wait for the next full
  layout.
* Six chip mutants survive the sign-off bench, as in release 1.1: four
  keep a root clock gate open, which ``make bench-gating`` catches, and two
  change no output pin.
* The output folders of the own checks are not named by layout, so a run
  with ``CHIP_LAYOUT=sweetgale`` overwrites the ECO layout's results.
