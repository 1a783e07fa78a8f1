================
Run chip-grt-3
================

1 What was run
==============

``make gds LEVEL=sweetgale THREADS=14`` on the mended RTL of commit
51caa05 and the copy unit without Metal4 stripes (1f9eb19), from an empty
build folder. Synthesis, floorplan, grid, placement and the clock tree ran
at their pinned thread counts. The global route stage stopped after its 50
congestion rounds with overflow (GRT-0116), so detailed routing was not
started.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          627361        114327           18.22%             0 /  0 /  0
   Metal3          840731        203281           24.18%             1 /  0 /  2
   Metal4         1012400        101154            9.99%             0 /  1 /  9
   Metal5        30433242        155794            0.51%             1 /  0 /  2
   Total         32913734        574556            1.75%             2 /  1 / 13

After the tree the stage had read +0.075 ns of setup at slow and -0.167 ns
of hold at fast (0.444 ns in total, repaired later by the eco stage).

2 Cause
=======

Every overflowing gcell lies in the reorder channel, between the top edge
of the middle reorder SRAM (y 609.1 um) and the bottom edge of the lowest
copy unit (y 695.5 um), at x 1,598 to 1,966 um. Four are horizontal, one
track short (capacity 22, usage 23) at the channel's west and east ends,
where the unit's south pins, the reorder banks' pins and the buses that
climb the corridors beside the copy column meet. The others are single
nets with one vertical segment in gcells of no vertical capacity at the
two macro edges, which the router takes only when the horizontal tracks
around them are full. The floorplan is release 1.0's, so the channel is as
wide as before (86 um). The copy unit's new abstract has the same pins and
fewer Metal4 obstructions than the old one (2,925 against 3,403
rectangles, built again from 95c5e31 for the comparison), so it gives the
chip more room, not less. The netlist changed with the RTL, and the
placement with it. The earlier netlists reached no overflow only after
about 30 of the 50 rounds, so this channel had little room to spare.

A trial global route of the same tree at 7 threads, outside the flow,
ended with 17 of overflow in the same places.

3 Trials
========

Two fixes were tried, each from the tree of section 1 in a build folder of
its own, and a third from a new floorplan.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Trial
     - Threads
     - Outcome
   * - reorder channel with a Metal3 margin of 0.25 (0.40 elsewhere), 50
       rounds, outside the flow
     - 7
     - still in its rounds after 72 minutes, stopped
   * - the same in the grt stage (b3220b7), up to 100 rounds
     - 8
     - still in its rounds after 70 minutes (round 32 after 12), stopped
   * - Metal3 margin of 0.35 on the whole chip, 50 rounds
     - 8
     - still in its rounds after 15 minutes (round 34), stopped once the
       next trial had passed
   * - reorder channel of 100 um (REORDER_CHANNEL 100, NORTH_STRIP 76),
       new floorplan, placement and tree
     - 8
     - no overflow after 29 rounds, global routing 3 minutes 37 seconds

A route that lacks one track in a few gcells spends its rounds moving the
same nets between them, and the margin trials only slowed it down. The
wider channel gives the buses room where they turn, and the route then
took its usual 30 or so rounds.

4 Fix
=====

The copy column keeps its units and channels, and the column as a whole
sits 18.9 um higher: the reorder channel is 105 um wide (from 86), and the
strip above the column 18.9 um narrower. The global route may take
up to 100 rounds. The Metal3 margin stays 0.40 everywhere, and the
region margin of b3220b7 was taken out again. After repair on the global
routes the stage reads +0.079 ns of setup at slow, with 916 hold cells.
