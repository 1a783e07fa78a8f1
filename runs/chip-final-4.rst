===================
Run chip-final-4
===================

1 What was run
==============

Every chip stage from synthesis to GDS at commit a23c054, in a fresh clone
with an empty chip build folder and 8 threads, then `signoff run` on
signoff/sweetgale.toml and the own checks (make scan-flush, xcheck,
own-flat, own-utilization, gate-workload, own-power, own-skew and their bad
cases). The copy unit was built again from its floorplan, since the
common flow scripts had changed, and its sign-off was run on the new
layout. The chip's sign-off read the pending list of chip-final-3.
Afterwards `signoff run --only timing,power --record` renewed the
chip's timing and power figures in runs/signoff.csv.

The layout carries these changes against chip-final-3, each made for a
miss of that run:

.. list-table::
   :header-rows: 1

   * - Change
     - Miss in chip-final-3
   * - Copy-unit clock gates open through the engine reset (b94df34)
     - gatesim: the synthesis netlist stopped from random start seed2
   * - Rows cut 2 um above and below each macro (ROW_HALO {5 2})
     - 1,834 M1.b and 910 M1.e markers, 5 LVS shorts at SRAM edges
   * - Buffer at the core edge beside the test_mode pad
     - test_mode pad slew 1.365 ns against 1.2
   * - Port clock balance on ig_clk and clk_bus after the tree
     - port skew 0.83 ns (ig_clk) and 0.67 ns (clk_bus) against 0.52
   * - A last eco session at shift, fast, and 0.2 ns of setup margin
     - hold -0.032 ns at shift, fast, setup -0.021 ns at func, slow

2 Result
========

The copy unit ends SIGNOFF OPEN (gatesim, the known sensor model start)
and repeats its recorded figures. The chip ends SIGNOFF FAIL. The table
compares each check that changed with chip-final-3.

.. list-table::
   :header-rows: 1

   * - Check
     - chip-final-3
     - chip-final-4
   * - gatesim
     - fail (synthesis netlist, seed2)
     - pass, every run on both netlists (its pending row now unused)
   * - lvs
     - fail (5 shorts at SRAM edges)
     - pass (its pending row now unused)
   * - drc
     - M1.b, M1.e, density
     - density only: M2.j and M2Fil.h, M3Fil.h in 4 windows
   * - slack
     - setup -0.021 ns, hold -0.032 ns
     - setup -0.062 ns (2 endpoints at func, slow); hold +0.019 ns
   * - clocks
     - port skew 0.83 ns (ig_clk), 0.67 ns (clk_bus)
     - ig_clk passes; clk_bus 0.569 ns; clk_core in shift 1.208 ns
       against 1.2
   * - electrical
     - test_mode slew, hs_data pad load
     - hs_data pad load only
   * - crossings
     - pass
     - fail: a synchronizer's first stage drives copy unit 1's scan input
   * - own idle power
     - stopped (negative full load)
     - 26.4% (5.043 of 19.067 mW at typ)
   * - own flat timing, utilization, clock skew, scan flush, xcheck
     - fail, 53.3%, pass, pass, pass
     - fail (setup as sign-off), 52.7%, pass, pass, pass

Other figures: total power 67.9 mW on the workload (45.6 mW in the pads,
8.3 mW in the SRAMs), static IR drop 0.267%, clock slew 130 ps at typ,
mutants 26 of 30, 33,098 cells over all levels, 0 router violations.

3 Cause of the setup miss
=========================

The two failing endpoints capture slot 3's SRAM read data in the
crossbar. The SRAM's clock chain, built to a 250 um span, was given four
more buffers by the later clock net repair, so the SRAM is clocked at
5.18 ns and the capturing registers at 4.33 ns:

.. code-block:: text

   5.181 ^ u_core.g_slot[3].u_sram.u_macro/A_CLK
  12.244 ^ u_core.g_slot[3].u_sram.u_macro/A_DOUT[4]   (7.063 access)
  12.714 ^ u_core.u_xbar.g_slot[3].read_word[4]_reg/D
  13.011 ^ u_core.u_xbar.g_slot[3].read_word[4]_reg/CLK
  -0.062   slack (VIOLATED)

The eco sessions resized the path from -0.985 ns but could not close it.
The crossings failure follows the stitching order: the ingress status
synchronizer's first stage, new since b7d4547, came last before copy unit 1 in its chain and
drives copy unit 1's scan input.

4 Fixes after this run
======================

Commits 46c8b8b and 76cdc62 take the repair's buffers out of the flow's
clock chains again, and cd13783 keeps synchronizer first stages off a
chain's end and steps the port clock balance by 0.3 ns. e06bc16 changes
the fill, which reads no density marker on the layout of chip-final-3.
None of them is in this layout.

A run with these fixes, from placement at cd13783, was stopped in its first
eco session for want of time. At global route it read -0.125 ns at func,
slow (chip-final-4: -0.281 ns); after detailed routing it read -2.257 ns
(chip-final-4: -1.598 ns), and the first session's setup repair left
-0.529 ns at u_core.disp_depth[3]. Its port clock balance delayed 57
ig_clk and 3 clk_bus registers at the tree, and the clock net repair's 4
buffers in slot 3's SRAM chain were taken out. It was not signed off, so
whether the fixes close their items is not known. The copy unit of that
run, filled by e06bc16, was signed off: DRC passes every deck at its level
and the verdict is SIGNOFF OPEN (gatesim) with its recorded figures.

The routed chip is runs/chip-final-4.png (make picture LEVEL=sweetgale
PICTURE_STAGE=6_final in the same clone). The worst three endpoints per
mode, corner and check are in runs/chip-final-4-paths.txt, and the static
drop map of VDD is runs/chip-final-4-ir.png (scripts/ir_map.py
build/signoff/sweetgale/ir/VDD.voltage.csv runs/chip-final-4-ir.png --die
3560 2600 --supply 1.2), worst 3.21 mV in the copy unit column. The global
route ended with no overflow; no congestion map was drawn for this run
(the last one is runs/chip-final-1-congestion.png).
