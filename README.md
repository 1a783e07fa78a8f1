# sweetgale-lzs

sweetgale-lzs is a 256-context LZS decompression processor for Frame Relay
and satellite WAN terminals, built as a complete IHP SG13G2 chip in a
100-pin LQFP with 92 pads. Compressed frames enter on the ingress port tagged
with a context number, are decoded by three hardened copy units against a
2 KB history per context, and leave on the egress port in arrival order.
Eight histories are resident in on-chip slots, and the images of all 256
contexts live in an external synchronous SRAM on the history bus. The core
runs at 115.2 MHz. The chip holds twelve 512x32 two-port SRAMs, the copy
units, about 36,400 standard cells at synthesis (21,933 at the top level and
4,820 in each copy unit) and a temperature and supply sensor in the
southeast corner. The specification is doc/spec.rst, the ports
and registers are in doc/interface.rst.

![Routed chip (run release-1.0)](runs/release-1.0.png)

The picture shows the routed chip of run release-1.0 (runs/release-1.0.rst),
whose layout run release-1.1 built again from an empty folder, equal byte
for byte (runs/release-1.1.rst): 3,560 x 2,600 um, the two slot columns
west and east, the ingress buffer in the northwest, the three copy units in
the centre column, the reorder SRAMs along the south and the sensor in the
southeast corner. The global router's congestion map of the same layout is
runs/release-1.0-congestion.png, the static drop maps of VDD and VSS are
runs/release-1.0-ir-vdd.png and runs/release-1.0-ir-vss.png, and the routed
copy unit is in runs/copy-route-1.png.

![Sensor corner before and after the supply ECO (run release-1.2)](runs/release-1.2-corner.png)

The sensor corner of release 1.1's GDS (left) and release 1.2's (right),
drawn by `make corner-picture` in run release-1.2: the sensor's 0.5 um
supply wires from the pads' padres pins give way to Metal2 straps from the
pad pin's core-side port, the band above the pads in the upper row and the
whole corner below.

## Status

The RTL on main is no longer the RTL of the signed-off layout. Commit
51caa05 mends five faults that lost or corrupted frames at the pins, each
with a bench part that fails on the RTL before it and passes after it:

- the read data cycle after the last read of a fill (hs_oe_n fell a bus
  cycle early, so the last image word was never driven),
- an egress reset that dropped a frame whose context byte had not reached
  the pins (the frame is now sent whole after the reset),
- a core reset that cleared the context-written map,
- an ingress reset that lost bytes already taken into the port's byte
  queue,
- reorder buffer pages released before their link was read, or twice,
  which mixed frames and could hang egress.

The copy unit's grid keeps to Metal1 rails and TopMetal1 stripes since
1f9eb19 (run copy-route-2, SIGNOFF PASS, 28 passed). The new chip layout
of both changes is not finished. Its first global route (run chip-grt-3)
stopped with 13 of overflow in the reorder channel under the copy column.
With that channel widened from 86 to 105 um (7a26bf2), run chip-route-3
reached no overflow in 29 rounds and detailed routing ended with 0
violations in 22 minutes. Its eco stage was in its fourth of five
sessions (setup -0.972 ns at slow before that session) when this status
was written. The fix, finish and GDS stages, the sensor supply ECO,
sign-off at every level, the own checks, the hand-off, pad list and
reports of the mended RTL have not been run. Every layout figure below is therefore
release 1.2's, of the RTL before 51caa05 and of the copy unit grid with
Metal4 stripes.

Release 1.2 is commit 41a30f4 (run release-1.2, runs/release-1.2.rst). It
moves the sensor's AVDD and AVSS from the padres pin of their analog pads,
behind the kit's 586.9 ohm series resistor, onto the pad pin's core-side
port, as a metal-only ECO of release 1.1's layout. It is signed off at the
release bars at all three configurations:

- The base layout. `make gds LEVEL=sweetgale` in an empty build folder
  rebuilt release 1.1's layout; every database, netlist, DEF, SPEF and GDS
  equals release 1.1's, time stamps aside. The global route stage gave
  another database in its first run and release 1.1's in a second, so
  detailed routing started from that one (runs/release-1.2.rst section 2).
- The ECO. `make eco-layout` runs flow/sensor_eco.tcl on that final
  database and the flow's finish and GDS stages after it
  (build/sweetgale_eco1). The straps are Metal2, from the port up through
  the band between pads and core in two strips and up the ring's corridor
  at the pin's 10 um width. No cell was added, removed, moved or resized,
  and no signal net was routed again.
- The sensor check on the ECO layout: 0.684 ohm on avdd and 0.567 ohm on
  avss from port to pin at the slow corner's sheet resistance, against
  1 ohm; 0.5 mA/um at the assumed 5 mA against 2 mA/um. The pad itself adds
  3.346 ohm from bond pad to port (doc/sensor.rst section 3.1). Release
  1.1's layout fails every supply item (38.5 and 21.2 ohm from padres).
- The release bars. `signoff run --release`: lzs_copy SIGNOFF PASS (28
  passed), sweetgale SIGNOFF PASS (31 passed, the base layout) and
  sweetgale_eco1 SIGNOFF PASS (32 passed, frozen with no base-layer,
  placement, port or pin change, goals of no cell change, DRC, LVS and the
  record check among them).
- The own checks on the ECO layout: floorplan, scan flush of all 8 chains,
  the four-state reset check, flat timing, utilization (53.2%), gate
  workload, idle power (12.2% of full load), clock skew and the sensor
  check all pass, each with its bad case failing as it must.

Open after release 1.2:

- The layout of the mended RTL and the new copy unit grid (above): global
  route, detailed route, eco and fix stages, the sensor supply ECO on it,
  sign-off at every level and the hand-off. Until then release 1.2 carries
  the five faults, and its copy units carry the Metal4 stripes.
- The sensor ECO stage stays in the flow: the floorplan script still draws
  the old supply connection, and the new layout is to take the ECO stage
  as release 1.2 did (DR-30).
- DR-29: with about 1 ohm in place of two 586.9 ohm resistors, an ESD
  discharge between sens_avdd and sens_avss, or sens_avss and VSS, reaches
  the sensor almost unlimited. The analog team must confirm a rail clamp
  inside the sensor and its rating; the next full layout adds a clamp
  beside the pads if it is not confirmed (doc/sensor.rst section 3.2).
- The 5 mA per rail that the straps are sized for is an assumption for the
  analog team to confirm.
- `make signoff THREADS=14` from a clean checkout (5b2bac5, 4 hours 55
  minutes) rebuilt every file of release 1.2 equal to the release build,
  but did not pass as one sequence (runs/release-1.2.rst section 7). With
  both chip sign-off runs and the own checks side by side, the chip's rtl
  check ran past 33 minutes and the sign-off tool then read the RTL a
  second, optimised way in which registers merge, failing 385 registers on
  netlists that pass it; `signoff run --only rtl` on that build passed
  both configurations (7 of 7). The sensor check ran before the ECO
  sign-off's tables existed, and passed when run after it. `make signoff`
  runs its steps one after the other again (ae20df5); that recipe has not
  been run from a clean checkout.
- The ECO run's chip power, 94.94 mW, holds 16.3 mW of default switching on
  the two supply pads' bond-pad nets, which do not switch; the chip draws
  release 1.1's 78.61 mW.
- The centre-column congestion, patched by the fix stage's clock buffers,
  and the estimate-to-routed correlation (global route -2.555 ns with the
  fitted RC against -1.598 ns routed on chip-final-4, target 0.15 ns,
  runs/rc-correlation.rst) wait for the next full layout.

signoff/pending holds no row. Release 1.1 is commit 4fa0277
(runs/release-1.1.rst); its layout, rebuilt byte for byte, is the base of
release 1.2 and stays signed off by signoff/sweetgale.toml.

The last violations of chip-final-6 are fixed by a scripted stage on the
routed database, flow/fix.tcl (`make fix`, 5_5_fix.odb): each net over a
Liberty slew or load limit gets a buffer beside its driver, and each clock
net whose register clock pins read a slow edge gets a clock buffer beside
them, since the global router takes such nets round the congested centre
column (runs/release-1.0.rst).

The hand-off of the release is doc/handoff_manifest.rst (`make handoff
RUN=release-1.2`), from the ECO layout with its netlist with supply pins,
as built by the clean-checkout `make signoff` of 5b2bac5. The pad list and
bonding diagram (doc/pads.rst, doc/bonding.png, `make pads`) come from the
same build. The timing and power reports (doc/timing_report.rst,
doc/power_report.rst, `make reports RUN=release-1.2`) come from the same
layout's release-bar sign-off; made from the clean sequence's sign-off
they have the same tables and read the verdict FAIL for the rtl item
above. The drop maps
runs/release-1.1-ir-vdd.png and -vss.png stand for release 1.2 too, whose
VDD and VSS grid and drop are release 1.1's.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model, LZS compressor, Murphi models | written; `make model` passes all 14 model runs |
| RTL, all units, chip top with 92 pads | frozen at fe4b3c6, five changes since (b7d4547, b94df34, the gating unit of 81452e1, the sensor controller of 5f448d9, the five frame mends of 51caa05); bench and gating runs pass. Release 1.2's layout is of the RTL before 51caa05 |
| Chip bench (12 runs, six with a second part, and the misses run as a second bench) and copy unit bench (12 runs, the unit's sign-off bench) | pass; chip coverage 99.2% of lines, 98.2% of branches (239efa4), copy unit 98.7%, 98.8% (copy-route-2); both in CI |
| Four-state reset simulation | passes (`make xcheck`, in CI with its bad case) |
| Copy unit to GDS and sign-off | SIGNOFF PASS at the release bars (release-1.2, 41a30f4, and release-1.1, 4fa0277); SIGNOFF PASS in the clean-checkout `make signoff` of release-1.2 (5b2bac5) and of release-1.1 (e8808e9), and in release-1.0 |
| Chip clock tree, global and detailed route | done (runs chip-route-2 to release-1.0): no overflow, 0 router violations, LVS passes |
| Chip eco and fix stages on the routed database | done: five eco sessions, then one fix round (20 signal nets and 2 clock nets buffered); release-1.0 meets setup and hold in both modes at every corner |
| Chip fill, GDS with seal ring | done; DRC passes on release-1.0, density rules included |
| Sensor supply ECO (sweetgale_eco1) | done in release-1.2: straps from the pad pin's core-side port, 0.684 and 0.567 ohm against 1 ohm; SIGNOFF PASS at the release bars with frozen (no base-layer, placement, port or pin change) and no cell change |
| Chip sign-off | SIGNOFF PASS at the release bars for the base layout and the ECO layout (release-1.2, 41a30f4) and release-1.1 (4fa0277); SIGNOFF PASS in the rebuild from an empty folder (e8808e9); in the clean-checkout `make signoff` of release-1.2 (5b2bac5) every check passed but rtl, which passed run alone on that build (runs/release-1.2.rst section 7); SIGNOFF PASS in release-1.0; earlier full runs on chip-final-2, -3, -4 and -6 |
| Scan shift through every chain | passes on the final netlists of release-1.2 (ECO layout) and release-1.1 (all 8 chains; chains 0 to 5 hold 1,140 to 1,143 flops each), bad cases fail |
| Utilization | 53.2% on release-1.2 and release-1.1 by the own check (target 53%) |
| Flat timing, idle power, clock skew | release-1.2 (ECO layout) and release-1.1: all pass (flat setup +0.201 ns, hold +0.019 ns; idle 12.2% of full load, limit 15%); each bad case fails as it must |

## Targets and results

The figures come from the runs named, on the commit named; runs/runs.rst
lists every run, and runs/signoff.csv holds the sign-off figures.

| Target (specification) | Result | Run, commit |
|---|---|---|
| 115.2 MHz, setup at slow 1.08 V 125 C with 5% OCV, 260 ps uncertainty | lzs_copy +0.152 ns; chip +0.201 ns (func), +2.076 ns (shift); both signed off at the release bars | release-1.2, 41a30f4 (ECO layout, the base layout equal; release-1.1 the same) |
| Hold at every corner, 50 ps uncertainty | lzs_copy +0.051 ns; chip +0.036 ns by sign-off (func, fast), +0.019 ns flat (own check), +0.040 ns (shift, fast) | release-1.2, 41a30f4 (ECO layout; release-1.1 the same) |
| Egress at least 90% busy on the sustained workload | 98.21% | bench workload, 529c4f7 and 51caa05 |
| One miss in four | 25.00% | bench workload, 529c4f7 and 51caa05 |
| At least 4,096 core cycles of history bus per miss | 4,096 | bench workload, 529c4f7 and 51caa05 |
| About 31,000 cells, COPY_UNITS 3 to 5 | 33,186 cells over all levels (19,527 top-level logic cells); COPY_UNITS = 3 | sign-off of release-1.0 (the same layout as release-1.1) |
| Twelve SRAMs | 12 | release-1.2 |
| Sensor supplies at most 1 ohm per rail, port to pin, slow corner; 5 mA within the DC current density | avdd 0.684 ohm, avss 0.567 ohm (3.4 and 2.8 mV at 5 mA); 0.5 mA/um against 2 mA/um; the pad adds 3.346 ohm from bond pad to port | release-1.2, sensor check on the ECO layout |
| 53% core utilization, rectangular die | 53.2% of the 5.324 mm2 core on a 3,560 x 2,600 um die (own check); 56.6% with the copy units' footprint | release-1.0 |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | signals met: no signal wire above Metal5 (own floorplan check, signal_layers); sign-off's routing check passes with the locked top layer TopMetal2. Grid missed in release 1.2: each copy unit's grid adds upright Metal4 stripes (1.2 um every 40 um) beside its TopMetal1 stripes, and no check looked at the grid's lower layers. The copy unit of 1f9eb19 has Metal1 rails and TopMetal1 stripes only (copy-route-2, drop 0.062%); the chip layout with it is not finished | release-1.0 (signals), release-1.2 (grid miss), copy-route-2 |
| Static IR drop within 3% (2.5% chip, 0.5% copy unit) | copy unit 0.047% (VSS), 0.041% (VDD); chip 0.400% on VDD (4.80 mV) and 0.337% on VSS (4.04 mV) with each copy unit at its own bench's 6.206 mW, equal on the ECO layout; at release-1.0's 2.274 mW a copy unit the chip read 0.275% and 0.230% (maps runs/release-1.1-ir-vdd.png and -vss.png) | release-1.2 and release-1.1 at the release bars |
| Idle power at most 15% of full load | 12.2%: 2.342 mW idle against 19.240 mW of standard-cell power on the workload at typ, met | own check on the final netlists of release-1.2 (ECO layout) and release-1.1 |
| Total power on the workload | chip 78.6 mW (9.5 pF board load) with each copy unit at the 6.206 mW of its own bench, an upper bound; 66.8 mW with the copy units' activity on the chip workload (release-1.0). The ECO run reads 94.9 mW, 16.3 mW of it default switching on the two supply pads' bond-pad nets, which do not switch | release-1.1 and release-1.2 at the release bars |
| Coverage 90% of lines and branches | chip 99.2%, 98.2%; copy unit 98.7%, 98.8% (own bench alone) | chip: function run on 239efa4; copy unit: copy-route-2 (1f9eb19) |
| Mutants: 26 of 30, 14 of 20 in control | chip 27 of 30 by the twelve runs alone, which is what a release counts (28 with the misses run), 20 of 20; copy unit 30 of 30, 20 of 20 | chip: function run on 239efa4; copy unit: function run on the unit bench of 23b3f37 |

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
| `make cts`, `grt`, `route`, `eco`, `fix`, `finish`, `gds` with either level, `views` with `LEVEL=lzs_copy` | back end, with setup and hold repair on the routed database (eco), the last slew, load and clock slew violations buffered net by net (fix), the GDS (at the chip with seal ring, fill and the sensor's abstract) and the copy unit's timing views, each corner's written in an OpenROAD session that loads only that corner (flow/views.tcl), so the fast view carries fast delays |
| `make signoff` | one after the other: the copy unit to GDS and `signoff run` on signoff/lzs_copy.toml; the chip to GDS and `signoff run` on signoff/sweetgale.toml; the ECO layout and `signoff run` on signoff/sweetgale_eco1.toml; then the own checks below on the ECO layout, the sensor check (which reads the ECO layout's sign-off) and the views check; build/signoff/steps.txt lists each step |
| `make eco-layout`, `make signoff-sweetgale_eco1` | the chip to GDS, then the sensor supply ECO (flow/sensor_eco.tcl) on its final database and the flow's finish and GDS stages in build/sweetgale_eco1/, with the netlist with supply pins; then its sign-off |
| `make signoff-lzs_copy`, `make signoff-sweetgale` | one level to GDS, then its sign-off |
| `make scan-flush`, `scan-flush-bad` | shift of a pattern through all 8 chains of the final netlists in Icarus, and two broken netlists that must fail |
| `make own-flat`, `own-utilization`, `own-power`, `own-skew` and each `-bad` | flat timing in sta across both levels' netlists and SPEF (each mode and corner alone), core utilization against 53%, idle against full-load standard-cell power, clock arrivals at SRAMs and copy units |
| `make antenna-strict`, `antenna-strict-bad` | the chip GDS against a copy of the kit's antenna deck, written at run time, that gives no net credit for a diode (scripts/antenna_strict.py): metal ratios up to 1.1 times the kit's 200 are listed as accepted, anything more fails; an inverter input with 108 um2 of Metal1 must fail and one with 51 um2 must pass with its ratio listed |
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
checks. To rebuild release 1.2 from a clean checkout:

    git clone <repository> sweetgale-lzs && cd sweetgale-lzs
    git checkout ae20df5
    make signoff THREADS=14

ae20df5 holds release 1.2's RTL, stage scripts and sign-off configurations
with the sequential `make signoff`. On main, `make signoff` builds the
layout of the mended RTL, which has not been signed off. The sequence took
5 hours 30 minutes on 15 cores for release 1.1 (run release-1.1) and needs
about 5 GB of disk in build/. For release 1.2 it also builds and signs off
the ECO layout; that whole sequence was not run for release 1.2
(runs/release-1.2.rst section 7). A rebuild should compare its checksums
with runs/release-1.2.rst section 2, since the global route stage once gave
another database from the same inputs.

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
