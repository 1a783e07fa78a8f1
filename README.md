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

![Placed chip (run chip-place-2)](runs/chip-place-2.png)

The picture shows the placed chip from run chip-place-2 (commit c172390):
3,560 x 2,600 um, the two slot columns west and east, the ingress buffer in
the northwest, the three copy units in the centre column, the reorder SRAMs
along the south and the sensor in the southeast corner. The routed copy unit
is in runs/copy-route-1.png.

## Status

The design is not signed off. The copy unit's sign-off run on commit
f89f433 passes every check but gatesim, whose one failing run comes from the
sensor's simulation model. Later flow changes rebuilt its layout (setup
+0.100 ns, hold +0.051 ns at the finish stage, no DRC marker), which has not
been signed off again. The chip is placed at the specification's clock with no
global-route overflow and has not yet been taken through its clock tree,
routing and GDS, so no sign-off run of the chip exists. RTL freeze is not
declared. Open items stand in signoff/pending with their figures; the
chip's layout and timing checks are not listed there because they have not
run.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model, LZS compressor, Murphi models | written; `make model` passes all 14 model runs |
| RTL, all units, chip top with 92 pads | written; bench passes |
| Chip bench (12 runs) and copy unit bench (12 runs) | pass |
| Four-state reset simulation | passes (`make xcheck`) |
| Copy unit to GDS and sign-off | SIGNOFF OPEN: gatesim (one run, sensor model) |
| Chip synthesis, floorplan, grid, placement, scan stitching | done; figures below |
| Chip clock tree, routing, GDS, sign-off | not done |
| Scan shift simulation through every chain | not done |
| Flat timing, idle power, IR drop of the chip | not done |

## Targets and results

The figures come from the runs named, on the commit named; runs/runs.rst
lists every run.

| Target (specification) | Result | Run, commit |
|---|---|---|
| 115.2 MHz, setup at slow 1.08 V 125 C with 5% OCV, 260 ps uncertainty | lzs_copy routed: +0.045 ns | copy-route-1, signoff of f89f433 |
| Hold at slow and fast, 50 ps uncertainty | lzs_copy routed: +0.065 ns (fast) | copy-route-1 |
| Chip setup at placement, within 5% of the period (-0.43 ns) | +0.064 ns slow, func; +2.312 ns shift; hold +0.050 ns fast; -0.825 ns on the global routes before repair | chip-place-2, c172390 |
| Egress at least 90% busy on the sustained workload | 98.21% | bench workload, a338315 |
| One miss in four | 25.00% | bench workload, a338315 |
| At least 4,096 core cycles of history bus per miss | 4,096 | bench workload, a338315 |
| About 31,000 cells, COPY_UNITS 3 to 5 | first synthesis 24,013 (top, 4 units) + 4,820 per unit, so COPY_UNITS = 3; placed 31,102 at the top level and 5,715 per copy unit | chip-synth-1, chip-place-2, copy-route-1 |
| Twelve SRAMs | 12 | chip-place-2 |
| 53% core utilization, rectangular die | 51.0% placed (54.9% counting the copy units' footprint), die 3,560 x 2,600 um; outline not yet fixed | chip-place-2 |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | copy unit routed on Metal2 to Metal4 with its grid to TopMetal1; chip global route 0 overflow on Metal2 to Metal5 | copy-route-1, chip-place-2 |
| Static IR drop within 3% (2.5% chip, 0.5% copy unit) | copy unit 0.015% | copy-route-1 |
| Idle power at most 15% of full load | not measured | |
| Coverage 90% of lines and branches | 99.02%, 98.01% | bench, a338315 |
| Mutants: 26 of 30, 14 of 20 in control | chip 24 of 30 (open), 17 of 20; copy unit 30 of 30, 19 of 20 | a338315 |

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the chip's and the copy
unit's bench, coverage and mutants, the copy unit's unit bench on a bad case,
the four-state reset check and its bad case, the copy unit's flow through
placement with its early sign-off, and the chip's flow with its early
sign-off and the floorplan check. Other targets:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` with `LEVEL=lzs_copy` or `LEVEL=sweetgale` | flow stages, each with a checkpoint in build/LEVEL/ |
| `make cts`, `grt`, `route`, `finish`, `gds` with either level, `views` with `LEVEL=lzs_copy` | back end, the GDS (at the chip with seal ring, fill and the sensor's abstract) and the copy unit's timing views |
| `make signoff` | both levels to GDS, `signoff run` on signoff/lzs_copy.toml and signoff/sweetgale.toml, then the own checks below; build/signoff/steps.txt lists each step |
| `make signoff-lzs_copy`, `make signoff-sweetgale` | one level to GDS, then its sign-off |
| `make scan-flush`, `scan-flush-bad` | shift of a pattern through all 8 chains of the final netlists in Icarus, and two broken netlists that must fail |
| `make own-flat`, `own-utilization`, `own-power`, `own-skew` and each `-bad` | flat timing in sta across both levels' netlists and SPEF (each mode and corner alone), core utilization against 53%, idle against full-load standard-cell power, clock arrivals at SRAMs and copy units |
| `make gate-workload` | the workload bench on the final netlists in Verilator, with VCDs of the load and idle windows |
| `make model` | the Murphi models (outside CI, needs the Debian package rumur) |
| `make bench`, `make copytb`, `make xcheck` | the benches and the four-state check |
| `make picture LEVEL=... PICTURE_STAGE=...` | a layout picture |

build/ holds every result and is never committed.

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
| doc/ | specification, interface, review table, model check, verification |
| runs/ | table of runs and their records |
