===================
Run chip-final-2
===================

1 What was run
==============

make gds LEVEL=sweetgale THREADS=8 on commit d5fd918, from the routed
database of run chip-final-1, with the eco stage of bdc16d6 and the
chip's ECO_SETUP_MARGIN of 0.1 ns (d5fd918). Only the eco, finish and GDS stages
ran again, since every earlier stage's content stamp matched. Sign-off ran
with --only slack,electrical,clocks,routing; the other checks, the own
checks and make signoff were not run on this layout.

2 Cause and fix
===============

Run chip-final-1's worst setup path ended in a sg13g2_a221oi_1 driving
151 fF with a 2.95 ns slew, and no eco session after the first had
repaired func setup or any slew. The slow sessions now run repair_design
ahead of setup repair, setup keeps a margin of 0.1 ns, and the main mode's
slow corner comes again as the fifth session.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS before (ns)
     - Hold WNS before (ns)
     - Cells new or resized
   * - 1 func, slow
     - -1.235
     - -0.103
     - 163 (27 slew, 18 fanout and 48 load repairs, 91 upsized, hold cells)
   * - 2 func, fast
     - +5.171
     - -0.137
     - 110
   * - 3 shift, slow
     - +1.659
     - -0.230
     - 21
   * - 4 shift, fast
     - +6.457
     - -0.125
     - 35
   * - 5 func, slow
     - -0.154
     - +0.070
     - 21

The fifth session found the hold cells of sessions 2 to 4 had taken 0.15
ns of setup on one endpoint, and mended it. Every session ended with 0
router violations and every net routed. The stage took 1 hour 54 minutes
at 8 threads, beside a CI run for part of it.

3 Result
========

Sign-off (--only slack,electrical,clocks,routing, out folder of its own):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.008
     - +3.312
     - +5.183
     - +0.070
     - +0.043
     - +0.005
   * - shift
     - +1.658
     - +4.800
     - +6.457
     - +0.070
     - +0.043
     - +0.005

slack passes in every mode and corner; its only failing item was the
pending row sweetgale:slack, which was then removed. electrical is down
to 20 pins over the slew limit (49 before), worst
u_core.bind_valid[0]_reg/D at 3.447 ns, with the hs_data pad loads and
the capture clock buffer's fanout unchanged. clocks and routing are as in
run chip-final-1, and the router's checker reads 0 violations.

The own flat timing (make own-flat) reads the same: setup +0.008 ns at
func, slow and hold +0.005 ns at fast, every copy unit path met, with its
parasitics item failing as before on the 95 port nets without SPEF. The
scan flush (make scan-flush) returns the pattern on all 8 chains of the
final netlists.

The routed chip after this pass is runs/chip-final-2.png (make picture
LEVEL=sweetgale PICTURE_STAGE=6_final).

4 Full sign-off and own checks
=============================

Later, signoff run signoff/sweetgale.toml -j 8 --record ran in full on
this layout (from commit 529c4f7, with the RTL fix of b7d4547 committed
while it ran), beside gate-workload, own-power, own-skew and
own-utilization. Its verdict is SIGNOFF FAIL on one item: levels found
the copy unit's report older than rtl/lzs_ingress.sv, which changed
during the run. Every other item that fails is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, corners, parasitics, equiv, gatesim (24 runs), lvs, ir, power
     - pass; IR drop 0.263% (3.16 mV), 66.3 mW on the workload (45.6 in the pads)
   * - drc
     - 38 markers, as in chip-final-1: M2.j global density, M2Fil.h to
       M5Fil.h windows over the copy units, NBL.c, NBL.d and NW.b1 between
       the reorder SRAMs
   * - crossings
     - 13 of 14: the ingress activity flag (layout older than b7d4547)
   * - rtl
     - 964 of 4,714 registers and 48 SRAM inputs differ (the cause was
       then found in synthesis, e21dfd8)
   * - clocks, electrical, routing, mutants
     - as in section 3 and signoff/pending
   * - own idle power
     - 3.958 mW idle against 17.378 mW on the workload, 22.8% (limit 15%)
   * - own clock skew
     - fails: the ingress buffer's A_CLK at 2.050 ns at slow, 13 ps after
       the latest ig_clk register
   * - own utilization
     - 53.2% of the 5.324 mm2 core (target 53 +/- 3), pass

The idle figure splits by cell group as follows (idle window at typ, on
the final netlists with extracted parasitics, a scratch script beside the
own check).

.. list-table::
   :header-rows: 1

   * - Group
     - Idle power (mW)
   * - clock buffers
     - 2.822
   * - flip-flops
     - 0.824
   * - clock gates
     - 0.159
   * - combinational cells
     - 0.101
   * - delay cells
     - 0.052

Of the clock buffers, 0.972 mW is the tree of the 129 registers on the
ungated clk_core branch, which lie across the whole die, and 0.986 mW is
the clk_core trunk to the root gates and to 81 synthesis clock gates that
sit beside their registers, also across the die. Both run in idle.
