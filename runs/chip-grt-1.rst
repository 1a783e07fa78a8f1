================
Run chip-grt-1
================

1 What was run
==============

make grt LEVEL=sweetgale THREADS=8 on commit 9739a63, from the RTL at
freeze (fe4b3c6): synthesis, floorplan, grid, placement, clock tree and
global route with their mode sessions. The global route took about 30 of
its 50 congestion rounds, and the stage about 10 minutes. Detailed routing
was then started by make gds (see section 4). Trial global routes of 3 to
5 rounds ran on copies of the tree stage in /tmp with their own scripts,
which are not part of the repository.

2 Causes and fixes
==================

The first global route after the tree ran 26 rounds without reaching zero
overflow. A short route of that result (5 rounds) overflowed by 2,206,
mostly on Metal4 and Metal5, in the channels between the copy units
(x 1,400 to 2,000 um, y 1,400 to 1,800 um). All 222 signal pins of a copy
unit are on its south edge and face such a channel. The scheduler (26,700
um2 of cells in that window) and 3,074 hold cells were placed there; 933
of the hold cells drove copy unit inputs, whose view asks for 0.3 ns of
hold at fast.

.. list-table::
   :header-rows: 1

   * - Variant, 5 rounds
     - Overflow
   * - first tree, margins 0.65, 0.50, 0.15, 0.15
     - 2,206
   * - same tree, margins 0.45, 0.40, 0.10, 0.10
     - 1,330
   * - every delay cell for hold (1,266 hold cells), first margins
     - 1,562
   * - every delay cell, new margins
     - 859
   * - and soft blockages over the channels between copy units
     - 0 after about 30 rounds

The hold sessions first repaired mode func with scan_en free, as the flow
constraints leave it for buffering, and chased 0.84 ns of hold on scan
enable pins that func never sees. Hold is now repaired as sign-off reads
each mode. Even so, the reroute after each hold repair stopped on
congestion (GRT-0232), since a route that needs 30 rounds has no room for
an incremental one. The chip now repairs hold on placement estimates after
global route and leaves the reroutes' overflow to the detailed router
(GRT_ALLOW_CONGESTION); its diodes come after detailed routing only.

3 Result
========

Figures from build/sweetgale/reports/grt_*_summary.rpt, each mode and
corner in a session of its own. The worst three endpoints of each are in
runs/chip-grt-1-paths.txt. The pictures are runs/chip-grt-1.png (layout)
and runs/chip-grt-1-congestion.png, the global router's congestion heat
map drawn from the database's global routes; the GUI warned that the map
had not been populated when it was requested, so that picture shows the
capacity left by the macros and pads more than the usage.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func, slow
     - +0.087
     - +0.059
     - 0
   * - func, fast
     - +5.519
     - -0.283
     - -37.5
   * - shift, slow
     - +4.650
     - -0.633
     - -144.1
   * - shift, fast
     - +7.564
     - -0.257
     - -56.3

Global-route overflow is 0. The hold misses are at SRAM data and mask
inputs (shift, worst at reorder bank 2) and at the ingress buffer's mask
inputs (func, fast). They were repaired on placement estimates and read
again on global-route parasitics, and the SRAMs' clocks arrive over long
buffer chains whose wires the estimates undercount. They are for the
ECO on the routed database, which has not been written. Core utilization
after the tree is 52.9% by scripts/check_utilization.py (cells 0.628 mm2,
copy unit cells 0.298 mm2, SRAMs and sensor 1.891 mm2).

4 Detailed routing
==================

make gds then ran detailed routing on the result (flow/route.tcl, 8
threads). The first pass left 15,012 violations, the fourth optimization
round 250 and the sixth 48, and the router stopped at 4 after 64 rounds.
Three rounds of antenna repair followed (233, 18 and 2 antenna violations
found), each with a detailed route of its own, and each ended with 4 or 5
violations that 64 rounds did not clear. The stage then stopped with
"nets left unrouted", after about 60 minutes, so no routed database, fill,
GDS or sign-off run of the chip exists from this run.

build/sweetgale/reports/route_drc.rpt lists the last 5 violations, all
shorts on Metal5 at y = 1,573 to 1,577 um, at x = 854, 879, 911, 913 and
2,589 um, between VSS and two read data nets, u_core.g_slot[1].u_sram.a_rdata[24]
(four places) and u_core.g_slot[5].u_sram.a_rdata[23]. That is the pin
edge of slot SRAMs 1 and 5 (y = 1,576 um), where the macro grid's Metal5
stripes cross the SRAMs' supply pins, so the router's Metal5 wires of
those nets meet a VSS stripe. Whether the stripes should stop short of the
pin edge or the nets need a route guide has not been worked out.
