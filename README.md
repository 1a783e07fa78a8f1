# sweetgale-lzs

sweetgale-lzs is a 256-context LZS decompression processor for Frame Relay
and satellite WAN terminals, built as a complete IHP SG13G2 chip in a
100-pin LQFP with 92 pads. Compressed frames enter on the ingress port tagged
with a context number, are decoded by three hardened copy units against a
2 KB history per context, and leave on the egress port in arrival order.
Eight histories are resident in on-chip slots, and the images of all 256
contexts live in an external synchronous SRAM on the history bus. The core
runs at 115.2 MHz. The chip holds twelve 512x32 two-port SRAMs, the copy
units, about 36,100 standard cells at synthesis (21,399 at the top level and
4,907 in each copy unit) and a temperature and supply sensor in the
southeast corner. The specification is doc/spec.rst, the ports
and registers are in doc/interface.rst.

![Routed chip (run release-1.5)](runs/release-1.5.png)

The picture shows the final chip of run release-1.5 (runs/release-1.5.rst),
drawn by `make picture LEVEL=sweetgale` from its base layout: 3,560 x
2,600 um, the two slot columns west and east, the ingress buffer in the
northwest, the three copy units in the centre column above the 105 um
reorder channel, the reorder SRAMs along the south and the sensor in the
southeast corner. The routed copy unit is in runs/copy-route-2.png.

![Sensor corner before and after the supply ECO (run release-1.2)](runs/release-1.2-corner.png)

The sensor corner of release 1.1's GDS (left) and release 1.2's (right),
drawn by `make corner-picture` in run release-1.2: the sensor's 0.5 um
supply wires from the pads' padres pins give way to Metal2 straps from the
pad pin's core-side port, the band above the pads in the upper row and the
whole corner below. The ECO of release 1.5 draws the same straps at the
same coordinates.

## Status

Release 1.5 is commit 876c574 (run release-1.5, runs/release-1.5.rst), a
new layout of the RTL of release 1.4 (122e908) with the copy unit of run
copy-route-2, built from an empty build folder. It mends two faults of the
kit's rules in release 1.4's GDS that its sign-off did not report:

- TM2.bR: the two 10 um lines of the core ring were 4 um apart over each
  side of the core, against 5 um beside a TopMetal2 line wider than 5 um.
  The ring is now 5 um apart (flow/sweetgale/pdn.tcl, d9967da).
- M4Fil.a1 and M4Fil.a2: the chip's Metal4 fill touched the copy units'
  own fill in a strip along each unit's east edge, where the unit's LEF
  has no Metal4 obstruction, and the merged shapes broke the filler width
  rules. Fill now keeps its margin to a placed cell's own fill
  (scripts/gds_fill.py, d9967da).

`make drc-extra` runs the kit's main deck in its default mode, the kit's
extra rules on the back-end layers and signoff/decks/wide_space.drc
(TM2.bR without KLayout's shielding, under which the kit's deck reports no
pair of wide lines side by side) on the chip GDS; the chip's sign-off runs
the own deck as well. On the base layout's GDS the check passes: no marker outside the kit's cells, and none of TM2.bR, M4Fil.a1 or M4Fil.a2 (runs/release-1.5.rst section 3).

The release is signed off at the release bars at all three configurations:

| Configuration | `signoff run --release` | Commit |
|---|---|---|
| lzs_copy | SIGNOFF PASS, 28 passed | 0950097 (its files are 876c574's) |
| sweetgale (base layout) | SIGNOFF PASS, 31 passed | 876c574 |
| sweetgale_eco1 (sensor supply ECO, frozen) | SIGNOFF PASS, 32 passed | 876c574 |

The first two pairs of chip release runs, at 3 jobs each beside other
work, failed only their rtl check: its comparison did not finish in its
time and its second reading then failed. The third pair, side by side at
6 jobs each, passed every check; these are the runs of record
(runs/release-1.5.rst section 5).

DRC (with the own deck and the density rules), LVS, IR drop, the gate
simulations, rtl, mutants and the record check are among the passed
checks. Setup is +0.239 ns in both modes at slow (at the output spi_miso), hold
+0.037 ns (func) and +0.050 ns (shift) at fast; static drop is 0.418% on
VDD (5.02 mV) and 0.360% on VSS (4.32 mV), and chip power 78.30 mW on
the workload.

The own checks on the ECO layout all pass, each with its bad case failing
as it must: floorplan, scan flush of all 8 chains, the four-state reset
check, flat timing (setup +0.239 ns at spi_miso, hold +0.009 ns in mode
func and +0.050 ns in mode shift at fast), utilization (52.5%), gate
workload, idle power (11.4% of full load), clock skew, the sensor check
(0.684 and 0.567 ohm from port to pin), the views check and the strict
antenna check (62 items accepted at ratios of 200.4 to 210.5, none over
220). `.ci/run` passed on a clean clone of 61de46d with an empty HOME
in 27 minutes 54 seconds, run at the lowest priority beside the chip's
two release runs; the later commits change documents only.

The sensor supply ECO (flow/sensor_eco.tcl) runs after the GDS stage,
since the floorplan script draws the pads' padres connection (DR-30). No
ECO script of an earlier release is left without use.

Closed since release 1.4: the core ring's spacing (TM2.bR) and the Metal4
fill beside the copy units (M4Fil.a1, M4Fil.a2), above, and the extra
deck check that runs what the release's sign-off leaves out.

Open after release 1.5:

- DR-29: with about 1 ohm in place of two 586.9 ohm resistors, an ESD
  discharge between sens_avdd and sens_avss, or sens_avss and VSS, reaches
  the sensor almost unlimited. The analog team must confirm a rail clamp
  inside the sensor and its rating. No clamp is placed beside the pads:
  the kit's I/O library has no clamp cell, and none was drawn from the
  kit's devices (doc/sensor.rst section 3.2).
- The 5 mA per rail that the straps are sized for is an assumption for the
  analog team to confirm.
- `make signoff` has not been run as one sequence for release 1.5. Its
  layout was built by `make eco-layout` from an empty build folder in one
  pass, and each configuration was signed off by its own `signoff run
  --release`.
- The extra deck check judges the kit's extra rules on the back-end layers
  only; their front-end rules (latch-up among them) were not run on the
  chip. On the ECO layout's GDS `make drc-extra` was started beside the
  last release runs and had not ended when this was written. Its parts
  were run there on their own: the kit's main deck with its filler and
  TopMetal2 tables only, the kit's extra rules on the back-end copy, and
  sign-off's own TM2.bR deck; none gave a marker outside the kit's cells
  (runs/release-1.5.rst section 3). The main deck's other tables in
  default mode were not run on the ECO GDS.
- The clocks check's port skew figure reads 0.768 ns on this layout; the
  check passed its 28 items, and the registers behind the figure were not
  read (release 1.4's 0.466 ns was clk_bus at slow, which may be another
  reading).
- The ECO run's chip power, 94.64 mW, holds about 16.3 mW of default
  switching on the two supply pads' bond-pad nets, which do not switch;
  the chip draws the base run's 78.30 mW.
- The strict antenna check accepts 62 items on 14 gate shapes in three
  places between the kit's limit of 200 and 1.1 times it (200.4 to
  210.5), as the sign-off command's notes on the deck allow
  (runs/release-1.5.rst section 7). They carry no diode.
- The estimate-to-routed correlation (runs/rc-correlation.rst, target
  0.15 ns) was not measured again. On this layout the global route stage
  read -1.196 ns of setup after its repair, on one endpoint whose net the
  incremental route took round the copy unit column, and the routed,
  extracted layout -0.606 ns before the eco stage.

signoff/pending holds no row.

The hand-off is doc/handoff_manifest.rst (`make handoff RUN=release-1.5`)
from the ECO layout with its netlist with supply pins. The pad list and
bonding diagram (doc/pads.rst, doc/bonding.png) and the timing and power
reports (doc/timing_report.rst, doc/power_report.rst) come from the same
build and its release-bar sign-off. The static drop maps of VDD and VSS on
the ECO layout are runs/release-1.5-ir-vdd.png and runs/release-1.5-ir-vss.png
(scripts/ir_map.py on that sign-off's node voltages, 5 um bins), and the
global router's congestion map is runs/release-1.5-congestion.png.

Earlier releases are recorded in runs/: release 1.4 (6f52608), the first
layout of the ingress reset mend, whose GDS breaks TM2.bR, M4Fil.a1 and
M4Fil.a2; release 1.3 (bfc284c), the first layout of the frame mends of
51caa05; release 1.2 (41a30f4), a metal-only ECO of release 1.1's layout
that moved the sensor supplies onto the pad pin's core-side port; release
1.1 (4fa0277) and release 1.0.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model, LZS compressor, Murphi models | written; `make model` passes all 14 model runs |
| RTL, all units, chip top with 92 pads | frozen at fe4b3c6, six changes since (b7d4547, b94df34, the gating unit of 81452e1, the sensor controller of 5f448d9, the five frame mends of 51caa05, the ingress reset mend of 122e908); bench and gating runs pass; releases 1.4 and 1.5 are layouts of this RTL |
| Chip bench (12 runs, seven of them with further parts, and the misses run as a second bench) and copy unit bench (12 runs, the unit's sign-off bench) | pass; chip coverage 99.2% of lines, 98.4% of branches (release-1.5), copy unit 98.7%, 98.8% (release-1.5); both in CI |
| Four-state reset simulation | passes (`make xcheck`, in CI with its bad case) |
| Copy unit to GDS and sign-off | SIGNOFF PASS at the release bars (release-1.5), the layout of copy-route-2 with Metal1 rails and TopMetal1 stripes |
| Chip floorplan, clock tree, global and detailed route | done in release-1.5 from an empty build folder, with the core ring 5 um apart: no overflow, 0 router violations; LVS passes |
| Chip eco and fix stages on the routed database | done in release-1.5: four clock delay cells swapped for the port skew ahead of five eco sessions with the hold guard over whole paths and scan hold cells, then three fix rounds (13 signal nets and 3 clock nets buffered, 3 SRAM pin diodes); setup and hold met in both modes at every corner |
| Chip fill, GDS with seal ring | done, with the chip's fill kept off the copy units' own fill; sign-off's DRC passes on release-1.5, density rules and the own TM2.bR deck included; extra deck check passes on the base layout; on the ECO layout its filler, TopMetal2 and back-end extra rules were run alone with no marker outside the kit's cells |
| Sensor supply ECO (sweetgale_eco1) | done in release-1.5: straps from the pad pin's core-side port, 0.684 and 0.567 ohm against 1 ohm; SIGNOFF PASS at the release bars with frozen and no cell change |
| Chip sign-off | SIGNOFF PASS at the release bars for the base layout and the ECO layout (release-1.5, 876c574) |
| Scan shift through every chain | passes on the final netlists of release-1.5 (ECO layout; all 8 chains), bad cases fail |
| Utilization | 52.5% on release-1.5 by the own check (target 53%) |
| Flat timing, idle power, clock skew | release-1.5 (ECO layout): all pass (flat setup +0.239 ns, hold +0.009 ns; idle 11.4% of full load, limit 15%); each bad case fails as it must |
| Strict antenna check | release-1.5 (ECO layout GDS): pass, 62 items in three places accepted at ratios of 200.4 to 210.5, none over 220; its bad case fails and its near case passes |

## Targets and results

The figures come from the runs named, on the commit named; runs/runs.rst
lists every run, and runs/signoff.csv holds the sign-off figures.

| Target (specification) | Result | Run, commit |
|---|---|---|
| 115.2 MHz, setup at slow 1.08 V 125 C with 5% OCV, 260 ps uncertainty | lzs_copy +0.175 ns; chip +0.239 ns (func and shift, at the output spi_miso); signed off at the release bars | release-1.5, 876c574 (base and ECO layout) |
| Hold at every corner, 50 ps uncertainty | lzs_copy +0.050 ns; chip +0.037 ns by sign-off and +0.009 ns flat (func, fast), +0.050 ns (shift, fast) | release-1.5, 876c574 (base and ECO layout) |
| Egress at least 90% busy on the sustained workload | 98.21% | release-1.5 sign-off bench, 876c574 |
| One miss in four | 25.00% | release-1.5 sign-off bench, 876c574 |
| At least 4,096 core cycles of history bus per miss | 4,096 | release-1.5 sign-off bench, 876c574 |
| About 31,000 cells, COPY_UNITS 3 to 5 | 32,812 cells over all levels by sign-off (19,153 top-level logic cells, 4,553 in each copy unit); COPY_UNITS = 3 | release-1.5 sign-off |
| Twelve SRAMs | 12 | release-1.5 |
| Sensor supplies at most 1 ohm per rail, port to pin, slow corner; 5 mA within the DC current density | avdd 0.684 ohm, avss 0.567 ohm; 0.5 mA/um against 2 mA/um (3.4 and 2.8 mV at 5 mA); the pad adds 3.346 ohm from bond pad to port | release-1.5, sensor check on the ECO layout |
| 53% core utilization, rectangular die | 52.5% of the 5.324 mm2 core on a 3,560 x 2,600 um die (own check); 56.4% with the copy units' footprint | release-1.5 |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | met: no signal wire above Metal5 (own floorplan check, signal_layers); sign-off's routing check passes with the locked top layer TopMetal2. The copy units' grid is Metal1 rails and TopMetal1 stripes | release-1.5 |
| Static IR drop within 3% (2.5% chip, 0.5% copy unit) | copy unit 0.062%; chip 0.418% on VDD (5.02 mV) and 0.360% on VSS (4.32 mV, from the ECO run's node voltages) with each copy unit at its own sign-off's 6.194 mW, equal on the ECO layout | release-1.5 at the release bars |
| Idle power at most 15% of full load | 11.4%: 2.165 mW idle against 18.943 mW of standard-cell power on the workload at typ, met | own check on the final netlists of release-1.5 (ECO layout) |
| Total power on the workload | chip 78.30 mW (9.5 pF board load) with each copy unit at the 6.194 mW of its own sign-off, an upper bound. The ECO run reads 94.64 mW, 16.3 mW of it default switching on the two supply pads' bond-pad nets, which do not switch | release-1.5 record runs of 876c574's layout |
| Coverage 90% of lines and branches | chip 99.2%, 98.4%; copy unit 98.7%, 98.8% (own bench alone) | release-1.5 sign-off |
| Mutants: 26 of 30, 14 of 20 in control | chip 27 of 30 by the twelve runs, 20 of 20; copy unit 30 of 30, 20 of 20 | release-1.5 sign-off |

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the chip's and the copy
unit's bench, coverage and mutants, the copy unit's unit bench on a bad case,
the gating runs with the gate monitor and the history latency monitor and
their bad cases, the four-state reset
check and its bad case, the pad list, sensor view and view order checks with their bad
cases, the copy unit's flow through
placement with its early sign-off, and the chip's flow with its early
sign-off and the floorplan check. Other targets:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` with `LEVEL=lzs_copy` or `LEVEL=sweetgale` | flow stages, each with a checkpoint in build/LEVEL/ |
| `make cts`, `grt`, `route`, `eco`, `fix`, `finish`, `gds` with either level, `views` with `LEVEL=lzs_copy` | back end, with the listed clock delay cell swaps ahead of setup and hold repair on the routed database that keeps hold cells off setup-critical paths and gives scan inputs delay cells of their own (eco), the last slew, load and clock slew violations buffered net by net, pad-driven core nets included, scan hold checked again, and the listed antenna diodes (fix), the GDS (at the chip with seal ring, fill and the sensor's abstract) and the copy unit's timing views, each corner's written in an OpenROAD session that loads only that corner (flow/views.tcl), so the fast view carries fast delays |
| `make signoff` | one after the other: the copy unit to GDS and `signoff run` on signoff/lzs_copy.toml; the chip to GDS and `signoff run` on signoff/sweetgale.toml; the ECO layout and `signoff run` on signoff/sweetgale_eco1.toml; then the own checks below on the ECO layout, the sensor check (which reads the ECO layout's sign-off), the views check, the strict antenna check and the extra deck check; build/signoff/steps.txt lists each step |
| `make eco-layout`, `make signoff-sweetgale_eco1` | the chip to GDS, then the sensor supply ECO (flow/sensor_eco.tcl) on its final database and the flow's finish and GDS stages in build/sweetgale_eco1/, with the netlist with supply pins; then its sign-off |
| `make signoff-lzs_copy`, `make signoff-sweetgale` | one level to GDS, then its sign-off |
| `make scan-flush`, `scan-flush-bad` | shift of a pattern through all 8 chains of the final netlists in Icarus, and two broken netlists that must fail |
| `make own-flat`, `own-utilization`, `own-power`, `own-skew` and each `-bad` | flat timing in sta across both levels' netlists and SPEF (each mode and corner alone), core utilization against 53%, idle against full-load standard-cell power, clock arrivals at SRAMs and copy units |
| `make antenna-strict`, `antenna-strict-bad` | the chip GDS against a copy of the kit's antenna deck, written at run time, that gives no net credit for a diode (scripts/antenna_strict.py): metal ratios up to 1.1 times the kit's 200 are listed as accepted, anything more fails; an inverter input with 108 um2 of Metal1 must fail and one with 51 um2 must pass with its ratio listed |
| `make drc-extra`, `drc-extra-bad` | the chip GDS against the kit's main deck in its default mode (every table, the recommended rules and the rules outside the pre-check set), the kit's extra rules (sg13g2_maximal.drc) on a copy of the GDS with the back-end layers only, and signoff/decks/wide_space.drc (scripts/drc_extra.py); every marker fails. Front-end extra rules are not run by it. The bad case (tests/cases/drc_extra_bad.py) must fail with M4Fil.a2, M4Fil.a1 and TM2.bR |
| `make gate-workload` | the workload bench on the final netlists in Verilator, with VCDs of the load and idle windows |
| `make handoff RUN=name`, `handoff-bad` | the hand-off in build/handoff/ from both levels' final files (chip GDS with seal ring and fill, netlists with and without supply pins, SPEF per corner, SDC per mode, the copy unit's and the sensor's views), checked against the RTL ports and the LEF pins, and its manifest doc/handoff_manifest.rst; the bad case must fail |
| `make reports RUN=name REPORTS_COMMIT=commit [REPORTS_FROM=folder]`, `reports-bad` | timing and power reports (doc/timing_report.rst, doc/power_report.rst) from a run's sign-off and own-check outputs, with clock sessions at three corners on the run's commit; the bad case must fail |
| `make bench-gating`, `bench-gating-bad`, `bench-latency-bad` | the twelve bench runs again with the gate monitor and the history latency monitor, then the gating runs sleep, sleep_status and sensor_start and the workload under egress back-pressure, which watch units inside the design and so stay outside the sign-off bench. Each run prints its largest history read latency, and the bad cases must fail |
| `make pads`, `pads-check`, `pads-list-bad`, `bonding-bad` | the pad list doc/pads.rst and bonding diagram doc/bonding.png from the final database, the list held to the specification's pad table, and their bad cases |
| `make sensor-check SENSOR_RUN=folder`, `sensor-bad` | the sensor's placement, ring, keep-out, pads, supply straps (join at the pad pin's core-side port, series resistance against 1 ohm, width at 5 mA) and views on the final layout, its Liberty arcs against the sheet and the chip's slack on them, and their bad cases, with `sensor-base-bad` failing the base layout's supplies |
| `make views-check`, `views-check-cases` | the copy unit's slow, typ and fast timing views compared arc by arc: every delay must fall from slow to typ to fast, so that no fast view carries slow delays; with the slow view given as the fast one (`views-check-bad`) and on the hand-written views in tests/cases/views (CI) it must fail |
| `make pad-resistance`, `pad-resistance-bad` | the resistance inside sg13g2_IOPadAnalog from the bond pad to the pad pin's core-side port, from the kit's layout of the cell, and its solver on a wrong expectation |
| `make corner-picture` | the sensor corner of the base and the ECO GDS side by side |
| `make model` | the Murphi models (outside CI, needs the Debian package rumur) |
| `make bench`, `make copytb`, `make xcheck` | the benches and the four-state check |
| `make picture LEVEL=... PICTURE_STAGE=...` | a layout picture, with `PICTURE_CONGESTION=1` also the global router's congestion map |
| `scripts/ir_map.py` | a static drop map from sign-off's node voltages (ir/NET.voltage.csv) |

The own checks, hand-off, pads, reports and sensor check read the chip
layout that `CHIP_LAYOUT` names, the ECO layout sweetgale_eco1 unless
`CHIP_LAYOUT=sweetgale`. Their output folders are not named by layout, so
a run on the other layout overwrites them.

build/ holds every result and is never committed.

Each flow stage runs at a pinned thread count, set in mk/flow.mk: 8 for
the copy unit and for the chip up to global routing, 12 for the chip's
detailed route, 14 for its eco stage and 7 for fix, finish and GDS at both
levels, the counts of release 1.0's run. The placer, the detailed router
and the repairs give results that depend on the thread count, so only these
counts repeat the release layout; `FLOW_THREADS=N` runs every stage at N
and gives another layout. `THREADS` sets sign-off, the benches and the own
checks. To rebuild release 1.5 from a clean checkout:

    git clone <repository> sweetgale-lzs && cd sweetgale-lzs
    git checkout 876c574
    make signoff THREADS=14

The sequence builds both levels to GDS, the ECO layout, runs `signoff run`
on each configuration one after the other, then the own checks, the sensor
check, the views check, the strict antenna check and the extra deck check;
build/signoff/steps.txt lists each step. The extra deck check of 876c574
counts the markers inside the kit's cells and so fails on the chip: run
`make drc-extra` from 61de46d or later on that build. It took 5 hours 30
minutes on 15 cores for release 1.1 and needs about 5 GB of disk in
build/. It has not been run for release 1.5. The layout alone (`make
eco-layout THREADS=8`, at the stages' pinned thread counts) took 3 hours 6
minutes from an empty build folder for release 1.5, on a machine that ran
other work beside it. Release 1.4 rebuilds from 6f52608, release 1.3 from
bfc284c and release 1.2 from ae20df5 the same way.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off, and Yosys with read_slang, OpenROAD with OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make and the IHP SG13G2
PDK in `$PDK_ROOT/ihp-sg13g2`. `make model` also needs rumur.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | chip bench, copy unit bench, four-state check, test cases |
| model/ | Python reference model, LZS compressor, case generators, Murphi models |
| constraints/ | SDC per level and mode |
| flow/, mk/, scripts/ | Yosys and OpenROAD stages, make fragments, flow checks |
| views/ | the sensor's LEF, Liberty and simulation model |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, interface, review table, model check, verification, integration notes, timing and power reports |
| runs/ | table of runs and their records |
