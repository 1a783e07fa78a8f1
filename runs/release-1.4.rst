=================
Run release-1.4
=================

1 What was run
==============

Release 1.4 is the layout of the RTL of 122e908, which mends the ingress
reset, with the copy unit of run copy-route-2. Every stage of both levels
ran from an empty build folder in a clean checkout:

* ``make gds LEVEL=sweetgale THREADS=14`` five times in the same build
  folder, each resuming from the first stage whose inputs had changed:
  on edb8caf, which stopped in the clock tree stage (section 3.2); on
  b328d9c, stopped by hand in the first eco session to add the clock cell
  swaps of section 3.3; on eaafa7b, whose layout failed one electrical item
  in a partial sign-off (section 3.4); on fa27233, from the fix stage,
  whose layout was signed off at the release bars on e409494 and then
  failed the strict antenna check (section 7); and on 6f52608, from the fix
  stage again.
* ``make eco-layout THREADS=14``: the sensor supply ECO
  (flow/sensor_eco.tcl) on the final database, then the finish and GDS
  stages, in build/sweetgale_eco1.
* ``signoff run --release`` on lzs_copy (eaafa7b, whose copy unit is
  this release's), so that the chip counts each copy unit at its own
  power; ``signoff run --only size,placement,routing,power,slack,
  constrained,exceptions,sdc --record`` on both chip configurations of
  fa27233 (e409494 commits the figures); ``signoff run --release`` on all
  three configurations of e409494; and, after the diode of section 7,
  ``signoff run --release`` on all three configurations of 6f52608, into
  build/signoff/NAME.
* The own checks, the sensor check and the strict antenna check on the
  ECO layout.

The copy unit's stages ran again, since every stage hash changed with
flow_stamp.py (section 3.1), and gave the databases, netlists, views and
SPEF of release 1.3 byte for byte, the SPEF's DATE line aside.

2 The ingress reset mend
========================

ig_ready is a register, so at the first ig_clk edge at which the frame
logic sees ig_hold a byte can still be taken while the port's byte queue
reads empty. The frame logic closed the open frame, or dropped a frame
with one byte, at that edge, before the byte reached the queue. The open
frame lost its last byte taken, and a two-byte frame whose second byte
came at that edge was dropped, although the requirements keep every byte
taken before ig_ready falls (Interface 12.1). The hold path of
rtl/lzs_ingress.sv now acts only once ig_ready is low and the queue is
empty (122e908).

The bench part rst_ingress_edge (f99fa4d), the third part of the run
rst_ingress, sweeps the reset write in 2 ns steps across four ig_clk
cycles over literal runs sent at one byte per two cycles, then writes it
at 12 seeded random times into two-byte frames. It counts the resets in
which a byte was taken at the last edge with ig_ready high and fails if
either count is zero.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - RTL before 122e908
     - 122e908
   * - sweep, 36 steps
     - 17 steps hit; each of those 17 frames one literal short
     - 17 steps hit; every frame whole
   * - random resets, 12
     - frame 122, its second byte hit, dropped; the run stops at 20 errors
     - 9 hit, 4 of them on a second byte; every frame delivered
   * - run rst_ingress (three parts)
     - BENCH FAIL
     - BENCH PASS, about 1 ms of simulated time

3 Flow changes
==============

3.1 Stage hashes
----------------

scripts/flow_stamp.py read a config value that spans several lines (PADS,
PAD_FILLERS, SCAN_CHAINS) as one variable per line, with the variable
itself empty, and array elements lost their keys. Each value is now
joined into one line and each array element keeps its key (edb8caf). Every
stage's hash changed once; the files that each stage counts did not.

3.2 Hold guard on a port
------------------------

The clock tree stage listed the output port spi_miso among the endpoints
under 0.15 ns of setup slack. The shift session at fast then stopped with
STA-0100, since get_nets -of_objects takes no port. A listed port's net now
comes from its block terminal, in the guard of the tree and route stages
and in the eco stage's path guard (b328d9c).

3.3 Port register skew
----------------------

The clock tree stage balances the clk_bus and ig_clk port registers from
placement estimates. On the routed database of b328d9c, extracted and
read at slow with sign-off's early derate, u_core.eo_ready_reg and
eg_valid_out_reg came about 0.63 ns ahead of the 51 port registers' mean,
against sign-off's 0.521 ns, and the egress data registers about 0.50 ns.
The offset between this reading and sign-off's was taken from release
1.3's layout, where the same reading gave eg_data_core[0]_reg 0.078 ns less
than sign-off's 0.507 ns.

In release 1.3 the fix stage swapped one balance cell for a longer one,
after the timing repairs. The first leaf here needs the 0.66 ns cell, which
moves the clock of u_core.eo_ready_reg and eg_valid_out_reg about 0.36 ns
later at slow, far more than the 0.05 ns hold margin that the eco stage
leaves, and no hold repair follows the fix stage. This was reasoned from
the cell's delay, not seen as a failure. The eco stage now swaps the cells that
ECO_CELL_SWAPS lists in its first session, before it reads the SDC
(eaafa7b), so that the port budgets' mean arrival and every session's setup
and hold repair see them. The swapped cells count as edited, and are
legalised and routed again with the session's other edits.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Balance cell
     - New master
     - Registers
     - Ahead of the mean after the eco stage (own reading with that offset)
   * - port_balance_clk_bus_2_0
     - sg13g2_dlygate4sd3_1
     - eo_ready, eg_valid_out
     - 0.29 ns
   * - port_balance_clk_bus_0_0
     - sg13g2_dlygate4sd2_1
     - eg_data_core[0] to [4]
     - 0.46 ns
   * - port_balance_clk_bus_1_0
     - sg13g2_dlygate4sd2_1
     - eg_data_core[5] to [7], eg_sof_out, eg_eof_out
     - 0.44 ns
   * - port_balance_clk_bus_3_0
     - sg13g2_dlygate4sd2_1
     - skid_valid, egress_idle
     - 0.40 ns

The release run's clocks check read 0.466 ns at slow (eg_data_core[2]_reg
at 4.747 ns, mean 5.213 ns), 0.289 ns at typ and 0.199 ns at fast, with no
port register over.

3.4 A pad's core-side net
-------------------------

The same run's electrical check failed one pin in both modes at slow:

.. code-block:: text

   slew/func/slow_1p08V_125C 1 pins over; worst u_pad_ig_data4/p2c 1.452 ns (at most 1.2)
   capacitance/func/slow_1p08V_125C 1 pins over; worst u_pad_ig_data4/p2c 527.9 fF (at most 511.9)

The fix stage left every net with a pad driver, as if it faced the board.
Only the nets on a port do, and their limits come from the pads' tables.
The net from an input pad's p2c pin into the core now gets a buffer beside
the pad pin like any other driver's net, legalised into the nearest row
(fa27233).

4 Layout
========

The stages ran at their pinned thread counts. Synthesis gave 21,399 cells
at the top level (21,417 in release 1.3), 21,367 by sign-off's count. The
copy unit's stages repeated release 1.3's layout byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - Result
     - Time
   * - floorplan, grid, placement
     - placement repair left -0.137 ns at the estimate (u_core.u_root.holdoff[3]_reg/D)
     - 14:14 to 14:24, with the copy unit's stages
   * - clock tree
     - setup +0.148 ns, hold +0.101 ns at slow after its sessions; stopped once in the shift session (section 3.2)
     - 14:37 to 14:41
   * - global route
     - no overflow, 5.02 m of route; setup -0.272 ns at slow after repair
     - 14:41 to 14:51
   * - detailed route
     - 0 violations; antenna rounds found 195, 8, 1 and 1 nets, the last left to the eco stage
     - 14:51 to 15:39
   * - eco
     - see below
     - 15:43 to 16:15
   * - fix
     - round 1: 10 signal nets buffered (one the pad net of section 3.4), 2 clock nets buffered at their sinks, 3 SRAM pin diodes (section 7); round 2: nothing but the 53 nets on ports
     - 18:13 to 18:27 (16:43 to 16:57 with two diodes)
   * - finish, GDS, sensor supply ECO
     - 56% utilization by the flow's count; the ECO changed no cell
     - 18:27 to 18:30

The eco stage's sessions are listed below. The routed and extracted layout
read -0.256 ns of setup before the first session, against -0.645 ns in
release 1.3. Every session ended with 0 router violations, every net
routed and no antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Session
     - Before it
     - Done
   * - 1 func, slow
     - setup -0.256 ns, hold at slow -0.061 ns
     - the four swaps of section 3.3; 26 slow drivers buffered; 110 cells edited; 30 endpoints under 0.7 ns, 518 pins guarded
   * - 2 func, fast
     - hold -0.052 ns
     - 56 cells edited; eg_data[1] left at +0.028 ns of hold, under the 0.05 ns margin
   * - 3 shift, fast
     - hold -0.083 ns
     - 36 scan inputs with 40 delay cells of their own; 43 cells edited
   * - 4 func, slow
     - setup +0.034 ns, hold at slow +0.079 ns
     - 11 cells edited
   * - 5 shift, fast
     - hold +0.050 ns
     - nothing

5 Release bars
==============

The copy unit's release run came first, so that the chip counts each copy
unit at the 6.194 mW of its own run. A record run made before it read the
chip at 59.71 mW, the copy units without power. ``signoff run --only
size,placement,routing,power,slack,constrained,exceptions,sdc --record``
on the base and ECO layouts of fa27233 then renewed the figures in
runs/signoff.csv (e409494), and ``signoff run --release`` passed on all
three configurations of e409494. After the diode of section 7, the
release runs were made again on 6f52608, whose layout differs from
fa27233's by that diode and the nets that the fix stage routed again:

.. code-block:: text

   SIGNOFF PASS lzs_copy: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sweetgale_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS sweetgale: 31 passed; not applicable: frozen, rebuilt, faults

The first chip run of 6f52608 started beside the copy unit's run, which
empties its folder as it starts, and found no copy unit run: its levels
check failed (no run of its own has judged lzs_copy's GDS) and its record
check read 59.71 mW against 78.30 mW. Every other check of it passed. The
chip run was then made again alone, after the copy unit's had ended.

The ECO run took 29 minutes and the chip's run alone 22 minutes. The ECO run's frozen check passed
with no cell added, removed, moved or resized, and its record check
passed every figure. The kit's extra DRC rules are left out of a release of
over 10,000 cells, as the sign-off command states.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.3
     - release 1.4
   * - setup, func, slow
     - +0.218 ns
     - +0.329 ns (u_core.u_sched.finish_unit[0]_reg to a clock gate)
   * - setup, shift, slow
     - +0.903 ns (spi_miso)
     - +0.615 ns (spi_miso)
   * - hold, func, fast
     - +0.039 ns
     - +0.029 ns (u_core.u_ingress.write_word[5]_reg to u_core.ib_write_addr[5]_reg)
   * - hold, shift, fast
     - +0.051 ns
     - +0.050 ns
   * - port skew, clk_bus, slow
     - 0.507 ns
     - 0.466 ns
   * - cells at synthesis, top level (sign-off's count)
     - 21,417
     - 21,367
   * - standard cell area
     - 629,063 um2
     - 625,329 um2
   * - wire length
     - 4.049 m
     - 4.089 m
   * - chip power on the workload (base run)
     - 78.30 mW
     - 78.29 mW
   * - static drop, VDD and VSS
     - 0.401% (4.81 mV), 0.342%
     - 0.412% (4.94 mV), 0.371% (4.45 mV)
   * - coverage, lines and branches
     - 99.2%, 98.4%
     - 99.2%, 98.4%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The hold slack at fast in mode func is 0.010 ns less than release 1.3's.
The eco stage's fast session left one endpoint under its 0.05 ns margin
(the output eg_data[1] at +0.028 ns in its own reading), and sign-off's
worst is an internal path of the ingress port at +0.029 ns. Every gate
simulation passed on the synthesis and final netlists from three random
starts and from all ones, the new part included. The ECO run's power,
94.63 mW, holds the 16.3 mW of default switching on the supply pads'
bond-pad nets described in run release-1.2.

6 Own checks
============

The own checks ran on the ECO layout of 6f52608, each with its bad case
where it has one, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - floorplan
     - every item passed
   * - scan flush, bad cases
     - all 8 chains return their pattern: chains 0 to 4 hold 1,142 flops,
       chain 5 1,139, chain 6 (ig_clk) 275, chain 7 (spi_sck) 63; the broken
       netlists fail
   * - four-state reset check, bad case
     - pass; the bad case fails
   * - flat timing, bad case
     - setup +0.329 ns (func, slow), +0.615 ns (shift, slow); hold +0.029 ns
       (func, fast), +0.050 ns (shift, fast)
   * - utilization, bad case
     - 52.9% of 5.324 mm2, 56.3% with the copy units' footprint
   * - gate workload
     - pass
   * - idle power, bad case
     - 2.150 mW idle against 18.936 mW at full load, 11.4% (limit 15%)
   * - clock skew, bad case
     - every window met
   * - sensor check
     - avdd 0.684 ohm and avss 0.567 ohm from port to pin at slow, 0.5 mA/um
       at 5 mA against 2 mA/um; placement, ring, views and arcs pass
   * - views check
     - the copy unit's delays fall from slow to typ to fast on every arc

``make handoff RUN=release-1.4``, ``make pads PADS_RUN=release-1.4
PADS_COMMIT=6f52608`` and ``make reports RUN=release-1.4
REPORTS_COMMIT=6f52608`` ran in the clean checkout of 6f52608 on this
build folder and wrote doc/handoff_manifest.rst, doc/pads.rst and the
timing and power reports. The bonding diagram came out unchanged.

7 Strict antenna check
======================

``make antenna-strict`` runs a copy of the kit's antenna deck, written at
run time, that gives a net no credit for a diode that only a higher metal
joins (scripts/antenna_strict.py). On the ECO layout of fa27233 it failed
one gate shape, counted on four layers:

.. code-block:: text

   strict antenna deck on build/sweetgale_eco1/6_final.gds (top sweetgale): 32 rules, 50 items
   FAIL  Ant.b_Metal4       ratio 236.6 at (1723.55,559.235;1723.55,560.22;1723.68,560.22;1723.68,559.235)
   FAIL  8 antenna items over the bar

The shape lies inside u_core.u_reorder.g_bank[1].u_sram.u_macro (placed
MX), 2.45 um in x beside the pin B_ADDR[5] and 2.96 um beside
B_BIST_ADDR[5]. Release 1.3 traced the gate of bank 0's B_ADDR[5] by
extracting the SRAM's own layout, 2.5 um beside its pin, so the shape was
taken as B_ADDR[5]'s gate without extracting again. The pin joined
FIX_DIODE_PINS (6f52608), and the fix stage ran again from the eco
database.

On the ECO layout of 6f52608 the check passed in 25 minutes at 3 threads:

.. code-block:: text

   strict antenna deck on build/sweetgale_eco1/6_final.gds (top sweetgale): 32 rules, 40 items
   PASS  strict antenna: 40 items accepted, none over the bar

The 40 items lie on 10 gate shapes in three places, each counted on
several layers, between 200.7 and 210.0. They carry no diode. The bad case
(an inverter input with 108 um2 of Metal1, ratio 447) fails and the near
case (51 um2, ratio 210.3) passes with its items listed.

8 Not run and open
==================

* ``make signoff`` as one sequence was not run. The layout was built by
  ``make gds`` and ``make eco-layout`` from an empty build folder, resumed
  four times after a script change, and each configuration was signed off
  by its own run.
* The estimate-to-routed correlation of runs/rc-correlation.rst was not
  measured again.
* The port skew offsets of section 3.3 come from the project's own
  reading, calibrated on one register of release 1.3. Only sign-off's
  reading of the final layout is a figure of record.
* The Murphi models were not run again; the RTL change does not touch the
  slot protocol that they model.
* ``make bench-gating`` ran on b328d9c, before the flow changes of
  eaafa7b and fa27233, which change no RTL or testbench.
* ``.ci/run`` passed on a clean clone of e30c412, whose design and
  scripts are 6f52608's, with an empty HOME in 21 minutes 25 seconds on an
  otherwise idle machine.

