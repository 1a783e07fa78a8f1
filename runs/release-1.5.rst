=================
Run release-1.5
=================

1 What was run
==============

Release 1.5 is a new layout of the RTL of release 1.4 (122e908) with the
copy unit of run copy-route-2, after two faults of the kit's rules in
release 1.4's GDS that its sign-off did not report (section 2). Every
stage of both levels ran from an empty build folder on a new machine:

* ``make eco-layout THREADS=8``, at the stages' pinned thread counts
  (mk/flow.mk), started on 05b611f. flow/sweetgale/pdn.tcl changed before
  the chip's grid stage started and scripts/gds_fill.py before its GDS
  stage, so each stage ran on the files of d9967da, as its input hash
  records. The copy unit's GDS was written once before the change of
  gds_fill.py and again after it, before any sign-off read it.
* ``signoff run --release`` on lzs_copy (0950097), so that the chip
  counts each copy unit at its own power; ``signoff run --only
  size,placement,routing,power,slack,constrained,exceptions,sdc --record``
  on both chip configurations (876c574 commits the figures); ``signoff run
  --release`` on both chip configurations of 876c574, side by side, into
  build/signoff/NAME.
* The own checks, the sensor check, the strict antenna check and the new
  extra deck check (section 3) on the ECO layout, and the extra deck check
  on the base layout.

The copy unit's sign-off figures equal release 1.4's (6.194 mW, setup
+0.175 ns, hold +0.050 ns, 4,907 cells at synthesis).

2 Two faults of the kit's rules
===============================

2.1 Core ring spacing, TM2.bR
-----------------------------

The core ring is two 10 um lines on TopMetal1 and TopMetal2 in the 40 um
between the core and the pads. They were 4 um apart over the whole side
of the core. The kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider
than 5 um where the two run side by side for more than 50 um. It was
reported at (1779.84, 344.88) and (1779.84, 2255.76), the middle of the
south and north ring gaps (the core's centre is at x = 1779.84). The ring
is now 5 um apart and ends 31 um out from the core (d9967da).

The kit's deck measures TM2.bR as the separation of TopMetal2 from its
own parts wider than 5 um, with KLayout's default shielding. Run here on
two lines 10 um wide, 4 um apart and 100 um long
(tests/cases/drc_extra_bad.py), it gives no marker, nor on rings drawn as
pdngen draws them with stripes attached; with shielding off the same
separation reports the pair. signoff/decks/wide_space.drc measures the
rule without shielding. The chip's sign-off runs it as an own deck
(``decks.own`` in signoff/sweetgale_chip.toml, items own/wide_space/RULE),
and the extra deck check runs it too.

2.2 Metal4 fill beside the copy units, M4Fil.a1 and M4Fil.a2
------------------------------------------------------------

The chip's metal fill kept its margin to a hardened block's LEF box on
each layer. The copy unit brings its own fill on the layers that its LEF
blocks, up to 5 um inside its outline, but its LEF's Metal4 obstructions
end at x = 390.82 um of its 400.32 um width. The chip filled the strip
between, where its boxes touched the block's, and the merged shapes broke
M4Fil.a1 (narrower than 1 um, at (1972.55, 1759.66)) and M4Fil.a2 (longer
than 5 um, at (1972.94, 1801.46)), 7.4 um inside the east edge of the
upper copy unit. A block's box now grows to its own fill on the layer,
and fill keeps its margin to any fill that a placed cell brings (d9967da).
The copy unit's own GDS passed the kit's main deck in its default mode
(185 s) and sg13g2_maximal.drc (430 s, 0 markers) before the change.

3 Extra deck check
==================

The chip's sign-off runs the kit's main deck and leaves the kit's extra
rules out of a release of over 10,000 cells ('signoff help decks'); it
reported neither fault. ``make drc-extra`` (scripts/drc_extra.py) runs on
the chip GDS:

* main: the kit's ihp-sg13g2.drc unchanged, in its default mode (every
  table, the recommended rules and the rules outside the pre-check set);
* extra: the kit's sg13g2_maximal.drc unchanged, on a copy of the GDS with
  the back-end layers only (Metal1 to TopMetal2, the vias, Passiv, dfpad,
  EdgeSeal, TRANS, the boundary). Its front-end rules, latch-up among them,
  find nothing there and are not judged by this check;
* own: signoff/decks/wide_space.drc.

Every marker fails, except those inside the kit's cells that sign-off
takes as black boxes (the SRAM, the I/O pads, their fillers and corners,
the bond pad), which are listed by rule and cell and not counted.
``make drc-extra-bad`` (in CI) must fail on tests/cases/drc_extra_bad.py
with M4Fil.a2 from the main deck, M4Fil.a1 from the extra rules and TM2.bR
from the own deck, and list the marker inside a cell named as a kit pad
filler as not counted.

On the base layout's GDS the check passed:

.. code-block:: text

   main: ihp-sg13g2.drc, 1911 rules, 0 markers (reused: the report of an earlier run on the same GDS and deck)
   NOTED  main Pad.fR_M2: 788 in the top cell within the kit cells' boxes, not counted
   NOTED  main Pad.fR_M3: 92 in the top cell within the kit cells' boxes, not counted
   NOTED  main Pad.fR_M4: 92 in the top cell within the kit cells' boxes, not counted
   NOTED  main Pad.fR_M5: 92 in the top cell within the kit cells' boxes, not counted
   NOTED  main Pad.fR_TM1: 92 in the top cell within the kit cells' boxes, not counted
   NOTED  main Pad.fR_TM2: 116 in the top cell within the kit cells' boxes, not counted
   NOTED  main metal1_pin_Offgrid: 16 in the kit's cell sg13g2_Clamp_N15N15D, not counted
   NOTED  main metal1_pin_Offgrid: 32 in the kit's cell sg13g2_Clamp_P15N15D, not counted
   extra: sg13g2_maximal.drc, 1364 rules, 0 markers (reused: ...)
   NOTED  extra M2.c1: 4 in the kit's cell RM_IHPSG13_2P_ROWDEC7, not counted
   NOTED  extra Pad.kR: 576 in the kit's cell bondpad_CDNS_701964819630, not counted
   NOTED  extra V1.c1: 32 in the kit's cell RM_IHPSG13_2P_BITKIT_16x2_EDGE_LR, not counted
   NOTED  extra V1.c1: 472 in the kit's cell RM_IHPSG13_2P_BITKIT_16x2_SRAM, not counted
   NOTED  extra V1.c1: 8 in the kit's cell RM_IHPSG13_2P_BITKIT_TAP, not counted
   own: wide_space.drc, 1 rules, 0 markers (reused: ...)
   PASS  the kit's main deck (default mode), its extra rules (back end) and the own TM2.bR deck find nothing

The 'rules' are the report's categories. The main deck ran in its deep
mode from 14:52 to 16:04 at 4 threads (on about 1.3 cores), the extra
rules for 12.5 minutes. The first version of the script (0950097) ran
the decks and failed on the 1,320 markers of the main deck that lie in
the kit's cells: 1,272 of Pad.fR where each bond pad meets its I/O cell,
the markers that sign-off notes and does not count, and 48 off-grid pins
in the kit's clamp cells inside the I/O pads. The later version (61de46d)
lists them as not counted. Its input stamp for the main report was
written from the same GDS and deck (the GDS was last written at 14:52,
before the run), and it judged that report again; the extra and own
decks ran under it. No marker of M4Fil.a1, M4Fil.a2 or TM2.bR, nor any
other outside the kit's cells, was found.

The own deck alone also gave 0 markers on the base GDS in 8 seconds, and
sign-off's drc ran it on both chip layouts (own/wide_space items).

On the ECO layout's GDS, ``make drc-extra DRC_EXTRA_TILES=1
DRC_EXTRA_THREADS=6`` (61de46d) was started at 17:24 beside the last
release runs and had not ended when this record was written, so its
result is not recorded here. The kit's main deck run alone on that GDS
with only its tables metalnfiller, topmetal1filler, topmetal2filler and
topmetal2 (the other groups off, 2 minutes at 4 threads) gave no item:
M1Fil to M5Fil a2 and c, TM1Fil and TM2Fil, TM2.a, TM2.b and TM2.bR.
The kit's sg13g2_maximal.drc, run alone on the check's back-end copy of
the same GDS (written by the first version of the script at 15:04 from
the ECO GDS of 14:57, 4 threads, 11 minutes), gave 1,092 markers, all
inside the kit's SRAM and bond-pad cells as on the base layout (read by
the check's judging code of 61de46d), and none of M4Fil.a1, M4Fil.b or
M4Fil.d. The own deck's part on this GDS is sign-off's own/wide_space
item, which passed. The ECO layout differs from the base layout
by the sensor's supply straps in the southeast corner; its fill was drawn
again by the same GDS stage. Sign-off's drc of the ECO layout ran the own
deck with no marker.

4 Layout
========

The stages ran at their pinned thread counts. Synthesis gave 21,399 cells
at the top level, 21,367 by sign-off's count, as in release 1.4. The
copy unit's stages gave the sign-off figures of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Stage
     - Result
     - Time
   * - synthesis, floorplan, grid, placement
     - placement repair left -0.129 ns at the estimate
     - 11:51 to 12:06, with the copy unit's stages
   * - clock tree
     - setup -0.476 ns (func) and +0.148 ns (shift), hold +0.101 ns at slow after its sessions
     - 12:06 to 12:08
   * - global route
     - no overflow after its congestion rounds, three edges one track over after the repair's incremental route; setup -1.196 ns at slow after repair, on one endpoint (below)
     - 12:08 to 12:31
   * - detailed route
     - 0 violations; antenna rounds found 185, 10, 1 and 0 nets
     - 12:31 to 13:10
   * - eco
     - see below
     - 13:10 to 14:34
   * - fix
     - round 1: 12 signal nets and 3 clock nets buffered, 3 SRAM pin diodes; round 2: 1 signal net; round 3: nothing but the 53 nets on ports
     - 14:34 to 14:50
   * - finish, GDS, sensor supply ECO
     - 56% utilization by the flow's count; the ECO changed no cell
     - 14:50 to 14:57

The global route stage's setup repair left one endpoint at -1.196 ns,
u_core.g_slot[0].u_sram.b_wdata[24]_reg/D: after the repair the
incremental route took the net u_core.u_xbar.write_data_next[24], from a
gate at (1996, 1606) um east of the copy unit column to a buffer at (1568,
1606) um west of it, up the west corridor, across the north strip and
down the east corridor, about 1.9 mm, and the gate (sg13g2_nand4_1) drove
0.424 pF at a slew of 7.5 ns. The routed, extracted layout read -0.606 ns
before the first eco session, which mended it; the final worst setup
endpoint is the output spi_miso. Release 1.4's global route stage read
-0.272 ns.

The eco stage's sessions:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Session
     - Before it
     - Done
   * - 1 func, slow
     - setup -0.606 ns, hold at slow -0.085 ns
     - the four clock cell swaps of release 1.4 (ECO_CELL_SWAPS); 22 slow drivers buffered; 116 cells edited; one Metal5 short left by the router at (1747.9, 1240.7) um, between u_core.u_clkrst.bus_tick_q and net5964
   * - 2 func, fast
     - hold -0.180 ns
     - 130 cells edited; 0 router violations (the short gone)
   * - 3 shift, fast
     - hold -0.346 ns
     - 132 cells edited
   * - 4 func, slow
     - setup -0.287 ns, hold at slow +0.126 ns
     - 6 cells edited; setup +0.214 ns at the session's reading
   * - 5 shift, fast
     - hold +0.020 ns
     - 3 cells edited

Every session ended with every net routed and no antenna violation.

5 Release bars
==============

The copy unit's release run came first (0950097), so that the chip
counts each copy unit at the 6.194 mW of its own run:

.. code-block:: text

   SIGNOFF PASS lzs_copy: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``signoff run --only size,placement,routing,power,slack,constrained,
exceptions,sdc --record`` on the base and ECO layouts then renewed the
figures in runs/signoff.csv (876c574). The chip's release runs of 876c574
were made three times, always as a pair side by side:

* at 3 jobs each, beside two extra deck checks and the own checks: every
  check passed but rtl, whose comparison of the written netlists ran from
  15:09 to 15:50 and was then given up; the check's second, optimised
  reading failed with 387 registers' next states and 18 SRAM inputs
  unmatched, and 8 registers of the RTL without a partner. These runs
  were stopped before their mutants ended;
* at 3 jobs each, beside one extra deck check: the same, the comparison
  from 16:03 to 16:43;
* at 6 jobs each, with the CI run of 61de46d at the lowest priority and
  the extra deck check of the ECO layout beside them: every check passed;
  rtl in 31 and 30 minutes.

.. code-block:: text

   SIGNOFF PASS sweetgale: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sweetgale_eco1: 32 passed; not applicable: rebuilt, faults

The ECO run's frozen check passed with no cell added, removed, moved or
resized and 4 nets routed again. Sign-off's drc on both chip layouts ran
the own deck (own/wide_space) and the density rules, and noted 1,272
Pad.fR markers where each bond pad meets its I/O cell; the kit's extra
rules are left out of a release of over 10,000 cells, as the sign-off
command states.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.4
     - release 1.5
   * - setup, func, slow
     - +0.329 ns
     - +0.239 ns (spi_miso)
   * - setup, shift, slow
     - +0.615 ns (spi_miso)
     - +0.239 ns (spi_miso)
   * - hold, func, fast
     - +0.029 ns
     - +0.037 ns
   * - hold, shift, fast
     - +0.050 ns
     - +0.050 ns
   * - port skew
     - 0.466 ns (clk_bus, slow)
     - 0.768 ns (the clocks check's port_skew_ns figure; the check passed, and 16 listed registers are not held to the mean arrival)
   * - cells at synthesis, top level (sign-off's count)
     - 21,367
     - 21,367
   * - standard cell area
     - 625,329 um2
     - 629,550 um2
   * - wire length
     - 4.089 m
     - 4.109 m
   * - chip power on the workload (base run)
     - 78.29 mW
     - 78.30 mW
   * - static drop, VDD and VSS
     - 0.412% (4.94 mV), 0.371% (4.45 mV)
     - 0.418% (5.02 mV), 0.360% (4.32 mV)
   * - coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The two port skew figures may not be the same reading: release 1.4's is
clk_bus at slow, and the 0.768 ns here is the clocks check's port_skew_ns
figure, whose registers were not read. The clocks check passed its 28
items. The static drop maps of
the ECO run are runs/release-1.5-ir-vdd.png and runs/release-1.5-ir-vss.png
(scripts/ir_map.py, 5 um bins; the VSS figure above is the map's).

6 Own checks
============

The own checks ran on the ECO layout in the checkout of 876c574, each
with its bad case where it has one, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - floorplan
     - every item passed
   * - scan flush, bad cases
     - all 8 chains return their pattern: chains 0 to 4 hold 1,142 flops,
       chain 5 1,139, chain 6 (ig_clk) 275, chain 7 (spi_sck) 63; the broken
       netlists fail
   * - four-state reset check, bad case
     - pass; the bad case fails
   * - flat timing, bad case
     - setup +0.239 ns (func and shift, slow, at spi_miso); hold +0.009 ns
       (func, fast, at u_core.ib_read_addr[3]_reg/D), +0.050 ns (shift, fast)
   * - utilization, bad case
     - 52.5% of 5.324 mm2, 56.4% with the copy units' footprint
   * - gate workload
     - pass
   * - idle power, bad case
     - 2.165 mW idle against 18.943 mW at full load, 11.4% (limit 15%)
   * - clock skew, bad case
     - every window met
   * - sensor check
     - avdd 0.684 ohm and avss 0.567 ohm from port to pin at slow, 0.5 mA/um
       at 5 mA against 2 mA/um; placement, ring, views and arcs pass. It read
       the sensor arcs' slack from the first ECO release run of 876c574
       (section 5), whose timing checks passed
   * - views check
     - the copy unit's delays fall from slow to typ to fast on every arc

Flat hold in mode func at fast reads +0.009 ns, against sign-off's
+0.037 ns on the same layout; both are positive. In release 1.4 the two
agreed (+0.029 ns). The two readings were not compared path by path.

``make handoff RUN=release-1.5`` and ``make pads PADS_RUN=release-1.5
PADS_COMMIT=876c574`` ran in the clean checkout of 876c574 on this build
folder and wrote doc/handoff_manifest.rst and doc/pads.rst. The bonding
diagram came out unchanged. ``make reports RUN=release-1.5
REPORTS_COMMIT=876c574`` ran there after the release runs and wrote the
timing and power reports from the ECO layout's release run.

7 Strict antenna check
======================

``make antenna-strict`` (scripts/antenna_strict.py) on the ECO layout
passed in 33 minutes at 3 threads, beside other runs:

.. code-block:: text

   strict antenna deck on build/sweetgale_eco1/6_final.gds (top sweetgale): 32 rules, 62 items
   PASS  strict antenna: 62 items accepted, none over the bar

The 62 items lie on 14 gate shapes in three places, near (775, 1978),
(788, 1707) and (1000, 991) um, each counted on several layers, between
200.4 and 210.5, within the 1.1 times the kit's limit that the check
accepts. They carry no diode. The bad case (ratio 447) fails and the near
case (ratio 210.3) passes with its items listed.

8 Not run and open
==================

* Neither fault was reproduced on release 1.4's GDS, which was not
  rebuilt. Each cause was read from the reported coordinates and the
  layout: the middle of the ring gaps for TM2.bR, and for the filler
  rules the strip between the copy unit's Metal4 obstructions (to
  x = 390.82 um) and its own fill (to 395.32 um), where the points lie.
  On the new layout neither rule has a marker.
* The extra deck check does not judge the front-end rules of the kit's
  extra set (latch-up, device and well rules) on the chip: its extra run
  sees the back-end layers only.
* ``make signoff`` as one sequence was not run. The layout was built by
  ``make eco-layout`` from an empty build folder in one pass, and each
  configuration was signed off by its own run.
* The estimate-to-routed correlation of runs/rc-correlation.rst was not
  measured again.
* Flat hold (+0.009 ns) and sign-off's hold (+0.037 ns) in mode func at
  fast were not compared path by path.
* The Murphi models, ``make bench-gating`` and the corner picture were not
  run again; no RTL, testbench or sensor ECO script changed.
* ``.ci/run`` passed on a clean clone of 61de46d, whose scripts are the
  release's with the extra deck check's later changes, with an empty HOME
  in 27 minutes 54 seconds, run at the lowest priority beside the third
  pair of chip release runs.
