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

![Chip after global route (run chip-grt-1)](runs/chip-grt-1.png)

The picture shows the chip after its clock tree and global route, run
chip-grt-1 (commit 9739a63): 3,560 x 2,600 um, the two slot columns west and east, the ingress buffer in
the northwest, the three copy units in the centre column, the reorder SRAMs
along the south and the sensor in the southeast corner. The routed copy unit
is in runs/copy-route-1.png.

## Status

The design is not signed off. RTL freeze is declared at commit fe4b3c6,
which put the scheduler's, crossbar's and register file's banks behind
clock enables that are closed in idle. After freeze, an RTL change needs a
reason from a report, a review or a failing test. The first full pass
is under way: the copy unit's sign-off run on commit 69d33ba
ends SIGNOFF OPEN (gatesim only, listed in signoff/pending); the chip is
through its clock tree and global route with no overflow (run chip-grt-1).
Its detailed routing stopped after three antenna rounds with 5 shorts on
Metal5 at the top edge of two slot SRAMs, so no routed chip, GDS or chip
sign-off run exists yet, and `make signoff` has not completed a run. The
chip's sign-off checks are therefore not listed in signoff/pending beyond
the rows there; the figures below say which runs they come from.

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model, LZS compressor, Murphi models | written; `make model` passes all 14 model runs |
| RTL, all units, chip top with 92 pads | frozen at fe4b3c6; bench passes |
| Chip bench (12 runs) and copy unit bench (12 runs) | pass; coverage 99.03% of lines, 98.04% of branches, in CI |
| Four-state reset simulation | passes (`make xcheck`, in CI with its bad case) |
| Copy unit to GDS and sign-off | SIGNOFF OPEN: gatesim (one run, sensor model) |
| Chip clock tree | done (chip-cts-1): setup +0.072 ns at slow, hold +0.044 ns at fast |
| Chip global route | done (chip-grt-1): no overflow; hold misses of up to 0.633 ns at SRAM inputs open |
| Chip detailed route, fill, GDS with seal ring | detailed route stopped with 5 Metal5 shorts (runs/chip-grt-1.rst); fill and GDS not reached on the chip (the GDS stage with seal ring and fill ran only on a placed chip) |
| Chip sign-off (`make signoff`) | not completed |
| Scan shift through every chain | passes on the netlists after global route (all 8 chains); not yet on the final netlist |
| Utilization | 52.9% after the tree (target 53%) |
| Flat timing, idle power, clock skew, IR drop of the chip | not run on final results |

## Targets and results

The figures come from the runs named, on the commit named; runs/runs.rst
lists every run.

| Target (specification) | Result | Run, commit |
|---|---|---|
| 115.2 MHz, setup at slow 1.08 V 125 C with 5% OCV, 260 ps uncertainty | lzs_copy signed off: +0.121 ns; chip after global route: +0.087 ns (func), +4.650 ns (shift) | signoff of lzs_copy on 69d33ba; chip-grt-1, 9739a63 |
| Hold at slow and fast, 50 ps uncertainty | lzs_copy: +0.053 ns; chip after global route: func -0.283 ns at fast, shift -0.633 ns at slow (SRAM inputs), open | same |
| Egress at least 90% busy on the sustained workload | 98.21% | bench workload, fe4b3c6 |
| One miss in four | 25.00% | bench workload, fe4b3c6 |
| At least 4,096 core cycles of history bus per miss | 4,096 | bench workload, fe4b3c6 |
| About 31,000 cells, COPY_UNITS 3 to 5 | COPY_UNITS = 3; 4,820 cells per copy unit at synthesis | chip-synth-1, copy-route-1 |
| Twelve SRAMs | 12 | chip-grt-1 |
| 53% core utilization, rectangular die | 52.9% after the tree on 3,560 x 2,600 um; 50.7% placed, which at 53% gives a 3,436.80 x 2,600 um die (doc/spec.rst 10.1) | chip-grt-1, chip-cts-1 |
| Signals on Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | copy unit on Metal2 to Metal4, grid to TopMetal1; chip global route on Metal2 to Metal5, no overflow | copy sign-off, chip-grt-1 |
| Static IR drop within 3% (2.5% chip, 0.5% copy unit) | copy unit 0.016% in its sign-off run; chip not run | signoff of lzs_copy on 69d33ba |
| Idle power at most 15% of full load | not measured on the final netlist; a pre-layout estimate of 41.5% led to the idle clock enables at freeze | fe4b3c6 |
| Coverage 90% of lines and branches | 99.03%, 98.04% | bench, fe4b3c6 |
| Mutants: 26 of 30, 14 of 20 in control | chip 25 of 30 (open, listed), 17 of 20; copy unit 30 of 30, 19 of 20 | fe4b3c6 |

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
