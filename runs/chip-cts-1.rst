================
Run chip-cts-1
================

1 What was run
==============

The clock tree stage of the chip (flow/cts.tcl with flow/sweetgale/cts.tcl,
then flow/stage_mode.tcl for each mode and corner) was run eight times on
copies of the placed chip in build/sweetgale/scratch, at 4 or 8 threads,
each trial taking about 4 minutes. Timing was read with one corner loaded
at a time. The last trial's settings went into the flow, and the stage was
then run by make on the placement of the current RTL.

2 Causes and fixes
==================

Both corners loaded together gave the divided and forwarded clocks the slow
corner's latency at the fast one too. The egress outputs then read 6.4 ns
of hold at fast, against 1.7 ns with the fast corner alone, and hold repair
chased misses that neither corner has. The chip's main session now loads
the slow corner alone for the tree and setup repair, and hold is repaired in
a session for each corner and mode (MAIN_CORNERS, SESSION_CORNERS).

Hold repair at placement, with ideal clocks, met the SRAMs' hold with chains
of up to 20 delay cells on nets that also fed registers, which cost 1.2 ns of
setup once the clocks were propagated (eo_valid to reorder spare[5], -1.04
ns). The chip now repairs hold only after the tree (PLACE_HOLD_REPAIR 0).

The tree builder cloned the bus clock mux u_mux_bus as if it were a clock
gate, so that hs_clk lost its master clock (STA-1062) and was timed as
ideal, and it moved the root gates from the hub to the middle of their
loads. The clone is merged back after the tree, and the root gates are
legalized and held FIRM while the tree is built.

With hs_clk propagated, the read of hs_data missed setup by 4.1 ns: hs_clk
left its pad 13 ns after clk_core, because the mux drove both forwarded
clock pads across the die and the divider sat at depth 10 of the tree. The
divider now takes its clock from the root by a buffer chain, each forwarded
clock pad has a chain from the mux, and the 16 capture registers of hs_data
are clocked through two delay cells and a buffer (about 1.5 ns at slow).

The outputs on the forwarded clocks must hold past the clock at their pad,
and hold repair left the nets into the pads alone in every session. Each
pad pin gets a chain of sg13g2_dlygate4sd3_1 cells: five on the egress
outputs (eg_sof was 1.13 ns short at fast), four on the history bus outputs
(0.76 ns) and five on the hs_data output enables (1.09 ns). On the eg_data
pads behind a scan mux, the chain goes on the mux's functional input, since
the SPI chain's tail leaves on the falling edge and missed its shift budget
by 0.24 ns with the chain behind the mux.

The SRAM clock pins come off the tree and hang one stage above the leaf
nearest to each SRAM, through a buffer every 250 um at most; the copy units'
clock pins, which the tree builder skips as single loads, get the same
chains. The slot SRAMs sit up to 1,170 um from the few registers on
clk_west and clk_east, so their chains have up to five buffers.

3 Result
========

The trials below ran on the placement before the idle clock enables. Slack
is in ns, setup at slow and hold at the corner named, mode func unless
noted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - 1
     - first tree, both corners loaded
     - -3.225
     - -4.962
     - -8.631
   * - 3
     - no hold repair at placement, clone merged
     - -7.322
     - -8.800
     - -11.456
   * - 4
     - slow corner alone, hold per corner, divider and pads on chains
     - -0.471
     - -1.948
     - -1.133
   * - 5
     - delay cells on the egress outputs, hs_data capture delayed
     - +0.049 (shift -0.237)
     - -1.948
     - -1.085
   * - 6
     - chains behind scan muxes moved, hs_data enables delayed
     - +0.049
     - -0.717
     - -0.764
   * - 7
     - history bus outputs delayed
     - +0.049
     - +0.084
     - +0.047
   * - 8
     - register tree of clk_core delayed by two cells
     - +0.039
     - +0.054
     - +0.047

Shift mode passed in trials 6 to 8 at both corners (setup +2.312 ns and
hold +0.067 ns at slow, hold +0.050 ns at fast).

Trial 8 still needed 2,038 hold cells at fast in mode func and 906 in
shift. Of the 3,074 hold cells of trial 7, 933 drove copy unit inputs
(their view asks for 0.3 ns of hold at fast, and their clock pin is reached
0.25 ns after the launching registers) and 732 SRAM inputs. A global route
of trial 7's result at 3 congestion iterations overflowed by 1,421, mostly
on Metal4 beside the copy units, and did not converge in 22 iterations of
the stage. This is the open point that the next run takes up.
