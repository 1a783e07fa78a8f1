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
ended in its eco stage, so the fix, finish and GDS stages, the sensor
supply ECO layout and every sign-off of this layout are not part of it.
Run release-1.3 takes its routed database on from the eco stage.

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
       After repair on the global routes, setup +0.079 ns at slow in the
       repair session (reports/grt_after_repair.rpt) and +0.366 ns in the
       stage's per-corner report, and hold -0.449 ns at fast (135 ns in
       total) in mode func, each corner in a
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
       two hold sessions. The session then stopped in its setup repair
       with RSZ-0074 (a net whose global route tree reached 1 of its 8
       pins), and the stage failed.

The -0.972 ns came from the hold sessions. The worst path ran from
u_core.u_sched.finish_unit[0]_reg through three delay cells of 1.9 ns at
slow, which the shift session's hold repair had put on that register's
output for the scan path to its chain neighbour u_core.u_sched.un_seq[1]_reg
(0.87 ns of clock skew at fast). Every functional path behind the output
carried them, and they left +0.95 ns of hold on the functional paths. The
hold guard of the fast sessions covered only the net into each
setup-critical endpoint.

The detailed router took a tenth of release 1.1's time. The wider channel
under the copy column leaves the buses room where they turn, and the
global route that needed 30 to 50 rounds with overflow in that channel
now reaches the detailed router with none.

3 Not run
=========

In this run: the eco stage's session 5, the fix, finish and GDS stages, the
sensor supply ECO layout, ``signoff run`` on lzs_copy, sweetgale and
sweetgale_eco1, the own checks, the sensor check, the hand-off, the pad
list and the timing and power reports.
