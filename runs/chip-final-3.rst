===================
Run chip-final-3
===================

1 What was run
==============

make signoff THREADS=8 in a clean checkout of commit 383a13b with an empty
build folder, so that both levels were built from synthesis to GDS and
signed off. Before the chip's sign-off began, the checkout was brought to
18bf7d6, whose later commits change no flow stage input (their content
stamps matched), so the chip's sign-off ran with the misses bench and the
pending list of 18bf7d6. The copy unit's sign-off was then run again with
--record, since its power had risen 2.2% with the kept flip-flops.

The layout carries every fix committed after run chip-final-2: the
registered ingress activity flag, synthesis with -keepdc, the reorder SRAMs
5 um apart with rows cut 5 um short of each macro, the copy units' own
fill and Metal5 fill over them, balanced scan chains, the capture clock
split by fanout, the delayed ingress gate enable register, clock nets
buffered to a 250 um span, the eco stage's slow-driver buffers, and rst_n
held high in shift.

2 Result
========

The copy unit ends SIGNOFF OPEN (gatesim, the known sensor model start).
The chip ends SIGNOFF FAIL. The table lists each check against run
chip-final-2.

.. list-table::
   :header-rows: 1

   * - Check
     - chip-final-2
     - chip-final-3
   * - crossings
     - open (activity flag)
     - pass
   * - rtl
     - open (964 registers)
     - pass
   * - mutants
     - 25 of 30
     - 26 of 30, pass
   * - slack
     - pass (+0.008 ns setup, +0.005 ns hold)
     - fail: setup -0.021 ns at func, slow (2 endpoints, u_sched.sl_age),
       hold -0.032 ns and output hold -0.026 ns at shift, fast
   * - gatesim
     - pass (24 of 24)
     - fail: every run on the synthesis netlist from seed 2 stops
       (watchdog); the final netlist passes
   * - lvs
     - pass
     - fail: 5 wires touch an SRAM's inner Metal1 at its edge
   * - drc
     - 38 markers
     - M1.b (1,834) and M1.e (910) near y 1,357 um on the east side, new;
       NBL and NW markers gone; M2.j and 4 windows each of M2Fil.h to
       M5Fil.h remain
   * - clocks
     - ig_clk, shift port skew, clock slew
     - clock slew and shift pass; port skew clk_bus 0.67 ns (egress skid
       registers) and ig_clk 0.83 ns at slow
   * - electrical
     - 20 slew pins, capture buffer fanout, pad loads
     - one slew pin (u_pad_test_mode/p2c, 1.365 ns against 1.2); fanout
       passes; pad loads as before
   * - record
     - written
     - fails: endpoint and exception counts changed (shift holds rst_n)
   * - own idle power
     - 22.8%
     - stops: the full-load power from the new workload VCD reads
       -3,036 mW (internal -3,090 mW), which the check refuses
   * - own clock skew, utilization, floorplan, scan flush
     - fail, pass, pass, pass
     - pass (53.3%), pass, pass, pass
   * - own flat timing
     - pass
     - fails as sign-off's slack does

The stricter antenna deck (the kit's deck with diodes that only a higher
metal joins not counted, built at run time from the kit's file) flags 3
gates on chip-final-2 (ratios 420, 497 and 202, two of them copy unit
inputs) and 60 markers on chip-final-3. Neither was worked further.

The routed chip is runs/chip-final-3.png (make picture LEVEL=sweetgale
PICTURE_STAGE=6_final in the same checkout).

3 Open
======

The new DRC, LVS and gatesim failures were found at the end of the session
and their causes were not found. The Metal1 spacing markers lie where the
rows now end 5 um short of the east slot SRAMs, the LVS faults at SRAM
edges, and the gatesim stop follows the 43 flip-flops without reset that
-keepdc keeps (u_reorder.frame_unit's top bits among them). The idle power
figure needs the workload window of the new netlists checked.
