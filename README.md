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

![Routed chip (run chip-final-1)](runs/chip-final-1.png)

The picture shows the routed chip of run chip-final-1 (flow commit
7594ff0): 3,560 x 2,600 um, the two slot columns west and east, the ingress
buffer in the northwest, the three copy units in the centre column, the
reorder SRAMs along the south and the sensor in the southeast corner. The
global router's congestion map of the same run is
runs/chip-final-1-congestion.png, the static drop map of VDD is
runs/chip-final-1-ir.png, and the routed copy unit is in
runs/copy-route-1.png.

## Status

The design is not signed off. RTL freeze was declared at commit fe4b3c6.
Since then the RTL has changed once, with its reason from sign-off's
crossings check: the ingress activity flag is registered on ig_clk ahead
of its synchronizer (b7d4547).

Both levels have been taken to GDS and through `signoff run`. The copy
unit ends SIGNOFF OPEN (gatesim only). The chip's last full sign-off ran
on the layout of run chip-final-2 (layout from d5fd918, sign-off from
529c4f7). It ends SIGNOFF FAIL on one item, levels, because
rtl/lzs_ingress.sv changed while it ran; every other failing item is in
signoff/pending. Setup, hold, LVS, IR drop, power and gatesim pass there.
The open items of that layout are:

- DRC, 38 markers: fill density under 25% over the copy units, whose GDS had no fill, global Metal2 density, and well spacing between the abutted reorder SRAMs;
- clock port skew on ig_clk and in shift, one clock leaf at 398 ps of slew, one clock buffer over the fanout limit, 20 data pins over the slew limit and the inout pads' loads above their tables;
- the glitching ingress activity flag (crossings) and the rtl check (964 registers), both fixed since in RTL and synthesis;
- mutants 25 of 30 (bar 26), and the copy unit's gatesim from two random starts;
- own checks: idle power 22.8% of full load (limit 15%), clock skew (one SRAM 13 ps outside its family), flat timing's parasitics item, scan chain balance.

Commits 07dcef7 to 383a13b carry a fix for each layout item above except
idle power, the pad loads and the mutants. A rebuild from a clean checkout
with them (make signoff) is under way; none of their effects is in a
signed-off layout yet.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model, LZS compressor, Murphi models | written; `make model` passes all 14 model runs |
| RTL, all units, chip top with 92 pads | frozen at fe4b3c6, one change since (b7d4547); bench passes |
| Chip bench (12 runs) and copy unit bench (12 runs) | pass; coverage 99.03% of lines, 98.04% of branches, in CI |
| Four-state reset simulation | passes (`make xcheck`, in CI with its bad case) |
| Copy unit to GDS and sign-off | SIGNOFF OPEN: gatesim (one run, sensor model) |
| Chip clock tree, global and detailed route | done (runs chip-route-2, chip-final-1, chip-final-2): no overflow, 0 router violations, LVS passes |
| Chip eco stage on the routed database | done: chip-final-2 repaired slew and load ahead of setup and met setup |
| Chip fill, GDS with seal ring | done; DRC open (38 markers in chip-final-2) |
| Chip sign-off | full run on the layout of chip-final-2 (SIGNOFF FAIL on levels alone, the rest listed) |
| Scan shift through every chain | passes on the final netlists of chip-final-1 and chip-final-2 (all 8 chains), bad cases fail |
| Utilization | 53.2% by the own check on the final database of chip-final-2 (target 53%) |
| Flat timing, idle power, clock skew | on chip-final-2: flat timing meets setup and hold (+0.008, +0.005 ns) and fails only its parasitics item (95 port nets without SPEF); idle power 22.8% of full load (limit 15%); one SRAM clock 13 ps outside its family's window; all listed |

## Targets and results

The figures come from the runs named, on the commit named; runs/runs.rst
lists every run, and runs/signoff.csv holds the sign-off figures.

| Target (specification) | Result | Run, commit |
|---|---|---|
| 115.2 MHz, setup at slow 1.08 V 125 C with 5% OCV, 260 ps uncertainty | lzs_copy +0.121 ns; chip +0.008 ns (func), +1.658 ns (shift) | chip-final-2: layout d5fd918, sign-off 529c4f7 |
| Hold at every corner, 50 ps uncertainty | lzs_copy +0.053 ns; chip +0.005 ns at fast (func and shift) | same |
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
| Mutants: 26 of 30, 14 of 20 in control | chip 25 of 30 (open, listed), 17 of 20; copy unit 30 of 30, 19 of 20 | sign-off of chip-final-2 |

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
