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

![Routed chip (run chip-final-3)](runs/chip-final-3.png)

The picture shows the routed chip of run chip-final-3 (make signoff from a
clean checkout of 383a13b): 3,560 x 2,600 um, the two slot columns west and east, the ingress
buffer in the northwest, the three copy units in the centre column, the
reorder SRAMs along the south and the sensor in the southeast corner. The
global router's congestion map and the static drop map of VDD of the
earlier run chip-final-1 are runs/chip-final-1-congestion.png and
runs/chip-final-1-ir.png, and the routed copy unit is in
runs/copy-route-1.png.

## Status

The design is not signed off. RTL freeze was declared at commit fe4b3c6.
Since then the RTL has changed once, with its reason from sign-off's
crossings check: the ingress activity flag is registered on ig_clk ahead
of its synchronizer (b7d4547).

Two chip layouts have been through the full `signoff run`:

- chip-final-2 (layout from d5fd918, sign-off from 529c4f7) meets setup
  (+0.008 ns) and hold (+0.005 ns), and passes LVS, IR drop, power and
  gatesim. Its open items are 38 DRC markers, clock port skew and slew,
  20 data slew pins, the glitching activity flag (crossings), the rtl
  check, mutants 25 of 30 and idle power at 22.8%. The verdict is FAIL on
  levels alone, since the RTL changed while it ran.
- chip-final-3 is `make signoff` from a clean checkout of 383a13b, the
  current flow (sign-off with the configuration of 18bf7d6). Crossings,
  rtl, mutants (26 of 30), clock slew, shift port skew, the capture clock's
  fanout, the reorder SRAM wells, scan chain balance and the own clock skew
  check now pass. It ends SIGNOFF FAIL on slack (setup -0.021 ns, hold
  -0.032 ns), gatesim (the synthesis netlist from one random start), LVS
  (5 wires at SRAM edges), new Metal1 spacing markers and record; the own
  idle power check stops on a negative full-load figure. The causes of the
  new failures were not found. signoff/pending lists each item of
  chip-final-3 with its figure.

The copy unit ends SIGNOFF OPEN (gatesim only, from the sensor model's
random start) and is recorded at 383a13b.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model, LZS compressor, Murphi models | written; `make model` passes all 14 model runs |
| RTL, all units, chip top with 92 pads | frozen at fe4b3c6, one change since (b7d4547); bench passes |
| Chip bench (12 runs, and the misses run as a second bench) and copy unit bench (12 runs) | pass; coverage 99.03% of lines, 98.04% of branches, in CI |
| Four-state reset simulation | passes (`make xcheck`, in CI with its bad case) |
| Copy unit to GDS and sign-off | SIGNOFF OPEN: gatesim (one run, sensor model) |
| Chip clock tree, global and detailed route | done (runs chip-route-2, chip-final-1, chip-final-2): no overflow, 0 router violations, LVS passes |
| Chip eco stage on the routed database | done: chip-final-2 repaired slew and load ahead of setup and met setup |
| Chip fill, GDS with seal ring | done; the copy units carry their own fill since ef7c433; DRC open in both layouts |
| Chip sign-off | full runs on chip-final-2 (FAIL on levels alone) and chip-final-3 (`make signoff` from a clean checkout, FAIL: slack, gatesim, LVS, record) |
| Scan shift through every chain | passes on the final netlists of chip-final-1, -2 and -3 (all 8 chains; chains 0 to 5 hold 1,134 flops each in chip-final-3), bad cases fail |
| Utilization | 53.2% (chip-final-2) and 53.3% (chip-final-3) by the own check (target 53%) |
| Flat timing, idle power, clock skew | chip-final-2: flat timing passes every item; idle power 22.8% of full load (limit 15%); one SRAM clock 13 ps outside its family. chip-final-3: flat timing misses as sign-off does, clock skew passes, idle power stops on a negative full-load figure; all listed |

## Targets and results

The figures come from the runs named, on the commit named; runs/runs.rst
lists every run, and runs/signoff.csv holds the sign-off figures.

| Target (specification) | Result | Run, commit |
|---|---|---|
| 115.2 MHz, setup at slow 1.08 V 125 C with 5% OCV, 260 ps uncertainty | lzs_copy +0.152 ns; chip +0.008 ns (func), +1.658 ns (shift) in chip-final-2, -0.021 ns (func) in chip-final-3, open | chip-final-2: layout d5fd918, sign-off 529c4f7; chip-final-3 and lzs_copy: 383a13b |
| Hold at every corner, 50 ps uncertainty | lzs_copy +0.051 ns; chip +0.005 ns at fast in chip-final-2, -0.032 ns (shift, fast) in chip-final-3, open | same |
| Egress at least 90% busy on the sustained workload | 98.21% | bench workload, 529c4f7 |
| One miss in four | 25.00% | bench workload, 529c4f7 |
| At least 4,096 core cycles of history bus per miss | 4,096 | bench workload, 529c4f7 |
| About 31,000 cells, COPY_UNITS 3 to 5 | 32,716 cells over all levels (19,300 top-level logic cells); COPY_UNITS = 3 | sign-off of chip-final-2 |
| Twelve SRAMs | 12 | chip-final-2 |
| 53% core utilization, rectangular die | 53.2% of the 5.324 mm2 core on a 3,560 x 2,600 um die (own check); sign-off's figure with the copy units' footprint is 56.6% | chip-final-2 |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | no signal wire above Metal5 (own check); sign-off counts the 76 signal pads' bond pad ports on TopMetal2, listed | chip-final-1 (own check), chip-final-2 (sign-off) |
| Static IR drop within 3% (2.5% chip, 0.5% copy unit) | copy unit 0.016%; chip 0.263% (3.16 mV on VDD; map runs/chip-final-1-ir.png is of the earlier layout) | sign-off of chip-final-2 |
| Idle power at most 15% of full load | 22.8%: 3.958 mW idle against 17.378 mW of standard-cell power on the workload at typ, open | own check on the final netlists of chip-final-2 |
| Total power on the workload | chip 66.3 mW, of it 45.6 mW in the pads (10 pF board load) and 8.3 mW in the macros; copy unit 2.25 mW | sign-off of chip-final-2 |
| Coverage 90% of lines and branches | 99.03%, 98.04% | bench, 529c4f7 |
| Mutants: 26 of 30, 14 of 20 in control | chip 26 of 30, 17 of 20 (with the misses run); copy unit 30 of 30, 19 of 20 | sign-off of chip-final-3 |

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the chip's and the copy
unit's bench, coverage and mutants, the copy unit's unit bench on a bad case,
the four-state reset check and its bad case, the copy unit's flow through
placement with its early sign-off, and the chip's flow with its early
sign-off and the floorplan check. Other targets:

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` with `LEVEL=lzs_copy` or `LEVEL=sweetgale` | flow stages, each with a checkpoint in build/LEVEL/ |
| `make cts`, `grt`, `route`, `eco`, `finish`, `gds` with either level, `views` with `LEVEL=lzs_copy` | back end, with setup and hold repair on the routed database (eco), the GDS (at the chip with seal ring, fill and the sensor's abstract) and the copy unit's timing views |
| `make signoff` | both levels to GDS, `signoff run` on signoff/lzs_copy.toml and signoff/sweetgale.toml, then the own checks below; build/signoff/steps.txt lists each step |
| `make signoff-lzs_copy`, `make signoff-sweetgale` | one level to GDS, then its sign-off |
| `make scan-flush`, `scan-flush-bad` | shift of a pattern through all 8 chains of the final netlists in Icarus, and two broken netlists that must fail |
| `make own-flat`, `own-utilization`, `own-power`, `own-skew` and each `-bad` | flat timing in sta across both levels' netlists and SPEF (each mode and corner alone), core utilization against 53%, idle against full-load standard-cell power, clock arrivals at SRAMs and copy units |
| `make gate-workload` | the workload bench on the final netlists in Verilator, with VCDs of the load and idle windows |
| `make model` | the Murphi models (outside CI, needs the Debian package rumur) |
| `make bench`, `make copytb`, `make xcheck` | the benches and the four-state check |
| `make picture LEVEL=... PICTURE_STAGE=...` | a layout picture, with `PICTURE_CONGESTION=1` also the global router's congestion map |
| `scripts/ir_map.py` | a static drop map from sign-off's node voltages (ir/NET.voltage.csv) |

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
