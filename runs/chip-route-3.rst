=================
Run chip-route-3
=================

1 What was run
==============

``make gds LEVEL=sweetgale THREADS=14`` from the tree of run chip-grt-3
with the floorplan of 7a26bf2 (reorder channel of 100 um, north strip of
76 um): floorplan, grid, placement and clock tree again, then the global
route, detailed route and eco stages at their pinned thread counts. The
RTL is that of 51caa05 and the copy unit that of run copy-route-2. The run
was still in its eco stage when this record was written, so the fix,
finish and GDS stages, the sensor supply ECO layout and every sign-off of
this layout are not part of it.

2 Result so far
===============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - floorplan to clock tree
     - 4 minutes. The copy column stands 18.9 um higher, the lowest unit
       at y 714.42 um, 105.3 um above the reorder SRAMs.
   * - global route
     - no overflow after 29 congestion rounds (3 minutes 27 seconds).
       After repair on the global routes, setup +0.366 ns at slow and hold
       -0.449 ns at fast (135 ns in total) in mode func, each corner in a
       session of its own, with 916 hold cells. The stage took 10 minutes.
   * - detailed route
     - 0 router violations after 22 minutes at 12 threads, against 2 hours
       13 minutes for release 1.1's layout. Six nets of new buffers were
       left without wires and were routed by the first eco session.
   * - eco, sessions 1 to 3
     - on extracted parasitics: setup at slow -0.645 ns (3.346 ns in
       total) before session 1; hold at fast -0.150 ns before session 2
       and -0.499 ns in mode shift before session 3. Each session ended
       with 0 router violations and every net routed, after 177, 111 and
       138 edited cells.
   * - eco, session 4
     - setup at slow -0.972 ns (22.201 ns in total) before it, after the
       two hold sessions. Still running.

The detailed router took a tenth of release 1.1's time. The wider channel
under the copy column leaves the buses room where they turn, and the
global route that needed 30 to 50 rounds with overflow in that channel
now reaches the detailed router with none.

3 Not run
=========

The eco stage's sessions 4 and 5, the fix, finish and GDS stages, the
sensor supply ECO layout, ``signoff run`` on lzs_copy, sweetgale and
sweetgale_eco1, the own checks, the sensor check, the hand-off, the pad
list and the timing and power reports.
