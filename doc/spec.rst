=============================
sweetgale-lzs specification
=============================

1 Design
========

sweetgale-lzs is a 256-context LZS decompression processor for Frame Relay
and satellite WAN terminals, built as a complete IHP SG13G2 chip in a 100-pin
LQFP. Compressed frames arrive on the ingress port tagged with a context
number. Three copy units decode them against a 2 KB history per context, and
the decoded frames leave on the egress port in the order in which they
arrived. Eight histories are resident in on-chip slots. The images of all 256
contexts are kept in an external synchronous SRAM on the history bus, and the
spill/fill engine swaps a context in when a frame misses. A temperature and
supply sensor sits in the southeast corner and is read through the SPI
registers.

The core runs at 115.2 MHz (clk_core, 8.68 ns). The chip holds about 31,000
standard cells as planned (36,393 at synthesis with three copy units and
48,247 as placed, section 15), twelve RM_IHPSG13_2P_512x32_c2_bm_bist SRAMs,
the sensor macro and 92 pads. What is seen at the pins and registers is
specified in the `interface specification <interface.rst>`_, which this plan
implements.
Section numbers prefixed with "interface" refer to it.

2 Levels and names
==================

The design has two levels, listed below. The copy unit is hardened once and
placed as identical instances, because it is the replicated block and holds
the single-cycle copy loop.

.. list-table::
   :header-rows: 1
   :widths: 12 12 50 26

   * - Level
     - Top module
     - Contents
     - Sign-off configuration
   * - copy unit
     - ``lzs_copy``
     - one copy unit, about 4,800 cells, no SRAM
     - ``signoff/lzs_copy.toml``
   * - chip
     - ``sweetgale``
     - pad ring and ``lzs_core``, which holds the twelve SRAM wrappers, the
       sensor, ``COPY_UNITS`` instances of ``lzs_copy`` and every other unit
     - ``signoff/sweetgale.toml``

The cell limits of the two levels are twice their own estimates made before
synthesis: 8,000 for the copy unit, and 30,000 for the chip without its copy
units (31,000 less 4 x 4,000). ``COPY_UNITS`` in ``lzs_pkg`` may be set from
3 to 5, and it is set to the value whose total comes nearest 31,000 cells.
The SRAM count stays at twelve for every value.

The first synthesis was run with four copy units. It gave 24,013 cells at the
chip's top level and about 4,400 cells for each copy unit without its
buffers (section 15). The totals for each value are derived below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``COPY_UNITS``
     - Total cells
     - Against 31,000
   * - 4
     - 24,013 + 4 x 4,400 = 41,600
     - 10,600 above
   * - 3
     - 41,600 - 4,400 = 37,200
     - 6,200 above
   * - 5
     - 41,600 + 4,400 = 46,000
     - 15,000 above

Three units come nearest the planned 31,000 cells, so ``COPY_UNITS`` is 3.
Each unit added or removed moves the total by about 4,400 cells and one
crossbar client.

The modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1,
scan_en 1, every clock at 40 ns). The corners are slow_1p08V_125C for setup
and hold, typ_1p20V_25C for power and IR drop, and fast_1p32V_m40C for hold.
The kit has no SRAM view at -40 C, so its fast_1p32V_m55C views stand in at
the fast corner, and the flow states this substitution where it loads them.

Kit cells are instantiated only inside the wrappers ``lzs_sram_2p``,
``lzs_clkgate``, ``lzs_sync`` and ``lzs_clkmux``, and in the pad ring of
``sweetgale``.

3 Units and data flow
=====================

Each unit below is one module, or a few modules that share its name as a
prefix. The cell figures are the estimates made before synthesis, for four
copy units, and add up to about 31,600. The counts of the first synthesis
are given in section 15.

.. list-table::
   :header-rows: 1
   :widths: 16 16 56 12

   * - Unit
     - Clock
     - Function
     - Cells
   * - ``lzs_ingress``
     - ig_clk, clk_core
     - accepts the byte stream, writes it into the ingress buffer, passes
       header and end events to the core through an asynchronous FIFO,
       drives ig_ready
     - 1,200
   * - ``lzs_sched``
     - clk_core
     - frame queue in arrival order, slot table (context, reference count,
       write position, valid byte count, recency), context-written map of
       256 bits, lookup, eviction, dispatch, same-context order, gate enables
     - 2,500
   * - ``lzs_xbar``
     - clk_core
     - slot crossbar, eight slots by ``COPY_UNITS`` + 1 clients, read and
       write buses of fixed latency
     - 5,000
   * - ``lzs_ibread``
     - clk_core
     - round-robin arbiter for the read port of the ingress buffer
     - 600
   * - ``lzs_copy``
     - clk_core
     - prefetch queue and bit buffer, token decoder, history read pipeline,
       15-byte local window, output byte stream (hardened)
     - 4,000 each
   * - ``lzs_spill``
     - clk_core, clk_bus
     - spill and fill of one slot against the external SRAM, 32-bit to
       16-bit conversion, count word, history bus pins
     - 900
   * - ``lzs_reorder``
     - clk_core
     - page allocation in the 6 KB reorder buffer, write packing, in-order
       read towards egress, status byte
     - 2,500
   * - ``lzs_egress``
     - clk_bus
     - egress byte stream with a skid buffer
     - 500
   * - ``lzs_spi``, ``lzs_regs``
     - spi_sck, clk_core
     - SPI slave, register file, counters, interrupt
     - 2,000
   * - ``lzs_sensor_ctl``
     - clk_sens
     - sensor enable, result capture, hand-over to the registers
     - 250
   * - ``lzs_clkrst``
     - all
     - dividers, bus clock gate, test clock muxes, reset synchronizers
     - 200

A frame passes through five steps.

1. The ingress port writes each accepted byte into the 2 KB ingress buffer.
   Every frame starts on a word boundary of the buffer, so the core never
   reads a word that the ingress clock can still write. A frame is at most
   2,040 bytes with its two-byte header (510 words), so one frame always fits
   the 512-word buffer. The header event reaches the scheduler as soon as the
   two header bytes are written, so that a miss starts its spill and fill
   while the rest of the frame is still arriving.
2. The scheduler looks frames up in arrival order. Every slot carries a
   reference count that covers each frame bound to it, from lookup until the
   frame's decode is done. A hit binds the resident slot. A miss takes an
   empty slot if there is one, and otherwise the least recently looked-up
   slot whose count is zero. The spill/fill engine writes that slot's old
   context to the external SRAM and then fills the new context's image. A
   context whose image was never written, and a frame with the clear flag,
   get a cleared slot instead (512 port B writes of zero and a valid byte
   count of zero, with no bus cycles). If no slot has a count of zero, lookup
   waits, and younger frames wait behind it.
3. A frame is dispatched when it is complete in the ingress buffer, its slot
   is ready, the previous frame of its context has finished including its
   last history write, and a copy unit is free. A younger frame may overtake
   an older one that waits for its fill, but one copy unit always stays free
   for the oldest frame not yet dispatched.
4. The copy unit decodes the LZS payload at one output byte per core cycle.
   It writes each byte into the slot and sends it to the reorder buffer. At
   the end it reports done_position, the slot's write position after the
   frame, and done_depth, the valid byte count after the frame saturated at
   2,048. The scheduler keeps both in the slot table. The count is needed in
   addition to the position because an 11-bit position reads the same after
   2,048 bytes as after none.
5. The egress port reads the reorder buffer in arrival order at one byte per
   two core cycles. An egress frame is the context byte, the decoded bytes
   and a status byte, whose bit 0 reports a decode error and bit 1 a length
   error, with every other bit zero. The context byte leaves as soon as its
   frame is the oldest one not yet delivered, which can be before its first
   decoded byte. Each decoded byte leaves once it is in the reorder buffer,
   so a frame may have gaps while its decode runs behind egress. A frame is
   delivered when its status byte passes from the reorder buffer to the
   egress port.

The spill writes the slot to the external SRAM oldest byte first, starting at
the slot's write position, and the fill loads the image at slot address 0. So
no write position is stored off chip, and the external address of a 16-bit
word is the context number followed by the 10-bit word index (18 bits).

4 History read pipeline
=======================

A history read returns at most 5 core cycles after a copy unit issues it. The
pipeline uses a fixed latency of 4 cycles (``HR_LATENCY`` = 3 cycles after the
request cycle, in ``lzs_pkg``) and keeps the fifth for a wire stage in case
placement needs one. Each stage has 8.42 ns after the 0.26 ns setup
uncertainty. The stages are listed below with the path that ends at each
edge.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - Edge
     - Register
     - Placed
     - Path into it
   * - n
     - hr_addr, copy unit output
     - inside ``lzs_copy``
     - token decoder
   * - n+1
     - SRAM port A address
     - slot SRAM
     - client select of the slot (one of ``COPY_UNITS`` + 1), wire to the
       slot channel, SRAM address setup
   * - n+2
     - slot read register
     - slot channel, beside the SRAM pins
     - SRAM clock to output, 7.06 ns at the slow corner with its load and
       the late derate, which leaves about 0.8 ns for skew and wire (see
       below)
   * - n+3
     - client read register
     - beside the copy unit
     - 8 to 1 select over 32 bits and about 1 mm of wire from the slot
       column
   * - n+4
     - hr_data, copy unit input register
     - inside ``lzs_copy``
     - short wire into the block

The slot read register has the tightest budget of the pipeline. Of the
8.68 ns period, the SRAM's clock to output takes 7.06 ns at slow (6.6 ns in
its Liberty view, with the 5% late derate and the load of its read
register), the setup uncertainty 0.26 ns and the register's own setup about
0.1 ns. The 5% on-chip variation on the roughly 4 ns of clock insertion
delay takes about 0.4 ns more between the SRAM's clock pin and the
register's. About 0.8 ns is left for the skew between the two and the wire.
The flow therefore places every register that takes an SRAM output into its
D pin beside that pin, outside the SRAM's halo, and hangs the SRAM's clock
pins on the tree one stage above the leaf nearest the SRAM, so that the SRAM
is clocked a little ahead of its read registers. The write side (address,
data and enables into the SRAM) is launched by registers of the same gated
tree and has the whole period less the SRAM's setup, so clocking the SRAM
early costs it only that skew.

If the placed timing needs the spare cycle, a register is added on the
request or the return wire and ``HR_LATENCY`` becomes 4. The copy unit is
written for either value.

Writes go through port B with byte masks and reach the SRAM two edges after
the byte is produced. A byte is therefore readable from the slot 6 cycles
after it is produced. Offsets of 1 to 15 are served from the copy unit's
15-byte local window, and offsets of 16 and more from the slot. Offsets of
one to three bytes close a single-cycle loop from the window through a byte
select back to the window, which cannot be pipelined because each byte
depends on one produced one to three cycles before it.

The slot SRAM has no collision handling, so a copy unit never reads and
writes the same slot word in one cycle. When a read would meet a posted
write on one word, the read is held in the unit's issue register until the
write has passed. The check counts the emitter's next write whenever a byte
is ready to leave, which keeps the byte select out of its path.

At dispatch the window is loaded with the 15 bytes before disp_position,
because it still holds the previous frame's tail, which may belong to another
context. The load is 15 single-byte reads through the history read pipeline,
and it overlaps the first ingress fetch. A frame dispatched with disp_reset
or with a disp_depth of 0 skips the load. In the testbench run ``rate`` the
first byte of such a frame leaves egress on average 13.2 core cycles sooner,
counted from its last ingress byte, than that of a frame that loads the
window (rate_window_load_cycles). The same-context
rule of step 3 guarantees that the loaded bytes are written before the load.

5 Copy unit
===========

The copy unit takes one frame at a time. It fetches compressed words through
the ingress read arbiter into a prefetch queue in front of a 64-bit bit
buffer, decodes one token per cycle (literal, 7-bit or 11-bit offset, length
code with 4-bit extensions), and emits one byte per cycle for literals and
copies alike. The scheduler binds its slot in the crossbar, so the unit
addresses history by word index alone.

An ingress buffer read takes about five cycles from request to the bit
buffer: the request register, the grant, three cycles to ib_data and the
input register. A literal costs 9 bits, so at one byte per cycle a 32-bit
word lasts 3.6 cycles. With a single read in flight a word arrives every 5
cycles, which is 6.4 bits per cycle or about 0.7 literal per cycle. The unit
therefore keeps a prefetch queue of at least two words beyond the bit buffer
and reserves space for each read as it issues it, so several reads are
outstanding. Two reads in flight deliver 12.8 bits per cycle, above the 9
that one literal per cycle needs.

Every port of ``lzs_copy`` is registered inside the block, so each top-level
path to or from it runs between registers. The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Interface
     - Ports
   * - Clock, reset, scan
     - clk, rst_n, scan_en, test_mode, scan_in, scan_out
   * - Dispatch
     - disp_valid, disp_ready, disp_word[8:0], disp_byte[1:0],
       disp_length[10:0], disp_position[10:0], disp_depth[11:0], disp_reset
   * - Ingress buffer read
     - ib_req, ib_addr[8:0], ib_grant, ib_data[31:0]
   * - History read
     - hr_valid, hr_addr[8:0], hr_data[31:0]
   * - History write
     - hw_valid, hw_addr[8:0], hw_data[31:0], hw_mask[3:0]
   * - Reorder stream
     - rb_valid, rb_ready, rb_data[7:0], rb_last, rb_error
   * - Completion
     - done_valid, done_error, done_position[10:0], done_depth[11:0]

disp_length counts payload bytes. disp_position is the slot's write position
and disp_depth its valid byte count (0 to 2,048) at dispatch. ib_data is valid
exactly 3 cycles after the ib_grant cycle, and hr_data exactly 3 cycles after
the hr_valid cycle. History reads and writes are never refused. The byte at
slot position p is lane p[1:0] of word p[10:2]. A frame sends its decoded
bytes with rb_last low and then one end beat with rb_last high and rb_error
set on a decode error. done_valid pulses once the end beat is accepted and
the last history write is issued. done_depth is the valid byte count after
the frame, limited to 2,048.

The unit keeps the port rules listed below. They hold in the RTL, and
the copy unit's testbench checks each of them in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Interface
     - Rule
   * - Reset
     - while rst_n is low, disp_ready, ib_req, hr_valid, hw_valid,
       rb_valid and done_valid are low
   * - Dispatch
     - disp_ready is low from the cycle after a dispatch is accepted
       through the done_valid cycle of its frame. It is high only while no
       ingress read waits for its grant and no ingress or history read is
       in flight.
   * - Ingress buffer read
     - an ib_req that waits for its grant keeps ib_addr. ib_addr stays
       within the words that hold the frame's bytes, from disp_word on. No
       new request is raised after done_valid, and a request that still
       waits then is kept until its grant.
   * - Reorder stream
     - rb_data, rb_last and rb_error hold while rb_valid is low, and a beat
       offered with rb_valid stays unchanged until rb_ready accepts it
   * - Completion
     - done_position and done_depth hold while done_valid is low.
       done_error is valid only with done_valid.
   * - Outside a frame
     - hr_valid, hw_valid, rb_valid and done_valid are low from reset to
       the first accepted dispatch, and from each done_valid to the next

With disp_reset high the unit takes the valid byte count as 0, whatever
disp_depth says, and skips the window load. The count rises by one with each
decoded byte up to 2,048. A copy's offset is checked once, at its token,
against that count, and the 2,048-byte limit of a frame is checked for every
byte. The outcome of each decode error at the frame's bytes is given in
interface section 10.

The ingress buffer's read port gives one 32-bit word per cycle, shared by
all copy units in round robin, and a unit on a literal run needs 9 bits per
cycle. Three units on literal runs at once need 27 bits per cycle, within the
port's 32, so each still decodes one byte per cycle. The port limits the
units only from four units on (32/36 byte per cycle each, and 32/45 with
five). It follows from the single ingress buffer SRAM, which is written on
the ingress clock and whose count is fixed, and it does not touch the
sustained rate, which egress bounds at half a byte per cycle.

6 Memories
==========

The twelve SRAMs are RM_IHPSG13_2P_512x32_c2_bm_bist macros of 685.49 x
219.77 um, with their pins on one long edge on Metal2 and a clock to output
of 6.6 ns at the slow corner. Together they take 12 x 150,650 um2 = 1.81 mm2,
34% of the 5.32 mm2 core. Each sits behind ``lzs_sram_2p``, which ties A_DLY
and B_DLY to 1 and holds the BIST pins inactive. Their use is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Memory
     - Count
     - Port A
     - Port B
   * - Ingress buffer
     - 1
     - write, ig_clk, byte lanes
     - read, clk_core
   * - History slots
     - 8
     - read, clk_core
     - write, clk_core, byte lanes
   * - Reorder buffer
     - 3
     - write, clk_core
     - read, clk_core

Every SRAM is placed unturned (R0, MX, MY or R180), so that the Metal5
stripes of the grid cross its upright Metal4 supply pins.

6.1 Reorder buffer and page reserve
-----------------------------------

The reorder buffer is 48 pages of 128 bytes (6,144 bytes, the three SRAMs).
A frame takes pages as it grows, up to 16 pages for the largest decoded frame
of 2,048 bytes. The oldest undelivered frame counts from its header event,
whether it is dispatched or not, and may always grow to 16 pages. The frames
younger than it together hold at most 32 pages (48 less 16), which is 2.7
frames of 1,500 bytes (12 pages each). ``lzs_reorder`` keeps this cap in a
spare count. The count starts at 32, falls by one for each page given to a
younger frame, and rises by a frame's pages when that frame becomes the
oldest. Pages that egress returns from the oldest frame do not raise it,
because a reserve written as free pages against the oldest frame's need
lets younger frames take those pages and leaves the next oldest frame short.
Together with the copy unit held free for the oldest frame not yet
dispatched, the cap lets the oldest frame always finish, so egress never
deadlocks.

A frame's sequence number and its frame queue entry retire when the frame is
delivered, that is when its status byte passes to the egress port, and only
then is its frame credit returned to ingress. A queue entry freed at the end
of decode would let a ninth header reuse the sequence number of a frame that
still waits in the reorder buffer. The release pointer of the ingress buffer
advances earlier, at the end of each frame's decode, in arrival order.

A page belongs to one frame from its allocation until egress has read its
last byte, and it can be allocated again from the next cycle. Egress reads
only words whose write has completed, so a word is never read and written in
the same cycle.

6.2 History images and the bus time of a miss
---------------------------------------------

The external SRAM holds 256 images of 1,024 words of 16 bits (4 Mbit). The
spill writes words 0 to 1,023 of the old context and the fill reads words 0
to 1,023 of the new one, one word per bus cycle. The slot's valid byte count
survives eviction in the image's oldest bytes. Below 2,047 valid bytes no
offset reaches image bytes 0 and 1, so they hold the count. From 2,047 valid
bytes on, image byte 1 is in reach of an offset of 2,047, so only image byte
0 is marked (8'h80) and image byte 1 keeps its history byte. The fill takes
bit 7 of image byte 0, or a count of 2,048 or more, as a full history of
2,048 bytes, and returns the decoded count as the slot's new valid byte
count. The word layout is given in interface section 6.2.

A miss moves 2,048 bytes each way at 2 bytes per bus cycle, so the spill and
the fill take 1,024 bus cycles each, 4,096 core cycles together. The idle
cycles between the bursts and the two-cycle read latency add about 3 bus
cycles, so a miss occupies the bus for about 4,102 core cycles. A miss whose
old slot is empty skips the spill, and one whose new context was never
written skips the fill and clears the slot in 512 core cycles instead. The
context-written map marks every context whose image a spill has written. Only
rst_n clears it.

7 Clocks, resets and modes
==========================

The clocks are built in ``lzs_clkrst`` and named in every SDC as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Clock
     - Source
     - Period
     - Relation
   * - clk_core
     - pad clk_core
     - 8.68 ns (115.2 MHz)
     - main
   * - clk_bus
     - clk_core through the clock gate ``u_gate_bus``, open on every
       second edge
     - 17.36 ns
     - generated, edges 1, 2 and 5 of clk_core
   * - clk_bus_pin
     - divider register, clk_core / 2, through ``u_mux_bus``
     - 17.36 ns
     - generated, 50% duty cycle
   * - hs_clk
     - clk_bus_pin forwarded on pad hs_clk
     - 17.36 ns
     - generated at the port
   * - eg_clk
     - clk_bus_pin forwarded on pad eg_clk
     - 17.36 ns
     - generated at the port
   * - clk_sens
     - divider register, clk_core / 64, through ``u_mux_sens``
     - 555.52 ns (1.8 MHz)
     - generated
   * - ig_clk
     - pad ig_clk
     - 17.36 ns (57.6 MHz at most)
     - asynchronous
   * - spi_sck
     - pad spi_sck
     - 100 ns (10 MHz at most)
     - asynchronous

The bus registers inside the chip run on clk_bus, which is clk_core passed
by a clock gate on every second edge. Its rising edges are clk_core edges of
the same clock tree, so a zero-delay simulation sees no race between core
and bus registers, and the clock is a pulse of clk_core's high phase every
second cycle. The forwarded clocks need an even duty cycle instead. They come
from a divider register that toggles on every rising clk_core edge and
passes the
test clock mux ``u_mux_bus``, so their rising edges follow those of clk_bus
by the register's clock to output. In test mode the gate is forced open and
each mux selects clk_core.

``lzs_clkrst`` also drives bus_tick, a clk_core register that is high in the
clk_core cycle that ends on a clk_bus edge, and always high in test mode. It
is also the enable of the bus clock gate. clk_core logic exchanges data with
clk_bus logic only at the end of a bus_tick cycle and changes what it presents
to clk_bus logic only then. The history bus and egress registers run on
clk_bus and the sensor interface on clk_sens, so every port on a divided clock
is timed against that clock without exceptions. Data between the ingress, SPI
and core domains crosses through Gray-coded pointers, or as held data
qualified by a flag that passes through ``lzs_sync``. Each crossing carries a
set_max_delay of one core period (8.68 ns).

rst_n asserts every reset asynchronously. The resets are rst_core_n and
rst_engine_n on clk_core, rst_bus_n and rst_egress_n on clk_bus, rst_ig_n on
ig_clk and rst_sens_n on clk_sens, and each is released through ``lzs_sync``
in its own domain. In test mode each reset is the rst_n pad, with no
synchronizer in the path. The CTRL register holds soft resets for the ingress,
core and egress domains. The core soft reset asserts rst_engine_n, and at once
the bus, egress and ingress resets, because those domains share pointers and
streams with the core. The egress soft reset passes the synchronizer of
rst_egress_n, and the ingress soft reset reaches ig_clk through ``lzs_sync``
and is handled inside the ingress port. While a domain is in reset its ports
accept no transfer, and a domain reset alone completes through a handshake
with the domains that share a FIFO or buffer with it. What each reset clears
is specified in interface section 12.

spi_sck runs only during a transfer, so the SPI slave cannot use a reset
synchronizer. Its bit counter and output shift register are held in reset
while spi_cs_n is high, and while an arming flip-flop is clear. That
flip-flop is cleared by rst_n and set by a falling spi_cs_n, so the shift
logic is released only by a falling spi_cs_n after rst_n has risen, and a
transfer during which rst_n rises is ignored to its end. A flip-flop is used
rather than a set/reset latch because synthesis maps such a latch to one
without reset, whose enable would race with a rising rst_n. spi_cs_n is
therefore also a clock (spi_cs), and the release is timed as recovery
against the first rising spi_sck edge.

In test mode the sensor's clock pin is held low and its outputs are blocked
by test_mode, so no path through the sensor is timed in shift mode. hs_ce_n,
hs_we_n and hs_oe_n are held high and hs_data is not driven, so that scan
shifting never writes the external SRAM or fights its outputs.

7.1 Idle clock gating
---------------------

Idle power, with every clock running and no traffic, is held down by two
levels of clock gates. Every gate is an ``lzs_clkgate`` (an sg13g2_slgcp_1
whose test enable is scan_en), and every bank of registers below a root gate
is written with a plain enable and gated by the synthesis clock-gating pass.

clk_core runs from its pad on one buffered trunk to the clock root at the
core's centre, beside ``lzs_sched``. The root gates, their enable registers
and the always-on registers sit in one placement region around the root, the
root region, so that in idle the trunk is the only clk_core wire that toggles
outside it. The root gates are listed below. Each is an instance of
``u_core.u_root``, the gating unit.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Gate
     - Clock
     - Registers behind it
   * - ``u_gate_control``
     - clk_core
     - scheduler and frame queue, ingress buffer read side and event FIFO
       read side, release pointers, crossbar request side, register file and
       counters, status registers of ``lzs_core``
   * - ``u_gate_copy[0..2]``
     - clk_core
     - one copy unit each
   * - ``u_gate_west``, ``u_gate_east``
     - clk_core
     - slots 0 to 3 and 4 to 7 with their crossbar read and write registers
   * - ``u_gate_spill``
     - clk_core
     - spill/fill engine
   * - ``u_gate_reorder``
     - clk_core
     - reorder buffer
   * - ``u_gate_history``
     - clk_bus
     - history bus registers (hs_addr, hs_data, hs_ce_n, hs_we_n, hs_oe_n
       and the read data capture)
   * - ``u_gate_egress``
     - clk_bus
     - egress port
   * - ``u_gate_ingress``
     - ig_clk
     - ingress write side (enable from the ingress port itself)

No synthesis bank gate hangs on the ungated trunk. In the synthesized chip
the 218 synthesis gates of the core family are listed below by the root gate
that clocks them, and the only gates on clk_core itself are the eight clk_core
root gates and the bus divider gate ``u_clkrst.u_gate_bus``, which is the
source of clk_bus and not a root gate. The two hold-off counters of
``u_root`` count down by arithmetic rather than behind an enable, so that
synthesis gives them no gate of its own on a root clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Root gate
     - Synthesis gates below it
   * - ``u_gate_control``
     - 73
   * - ``u_gate_reorder``
     - 115
   * - ``u_gate_spill``
     - 12
   * - ``u_gate_west``, ``u_gate_east``
     - 8 each
   * - ``u_gate_egress``
     - 2

The registers that stay clocked in idle, the always-on set, are listed
below. All of them except the ingress and sensor ones are in the root
region, 51 on clk_core and clk_bus, which is also the count of registers
clocked straight from clk_core or clk_bus in the synthesized chip. The ig_clk registers of the ingress port
and the clk_sens registers of the sensor interface also stay clocked at their
own sites.

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 34

   * - Registers
     - Clock
     - Count
     - Purpose
   * - ``u_clkrst``: reset synchronizer, bus_phase, bus_tick_q, sens_count
     - clk_core
     - 10
     - dividers and chip reset
   * - ``u_clkrst``: engine reset and egress status synchronizers
     - clk_core
     - 4
     - domain resets
   * - ``u_clkrst``: bus and egress reset synchronizers
     - clk_bus
     - 4
     - domain resets
   * - ``u_ingress.u_events``: write pointer synchronizer
     - clk_core
     - 6
     - event FIFO not empty
   * - ``u_ingress.u_sync_status``
     - clk_core
     - 4
     - ingress running and frame open
   * - ``u_regs``: SPI request and sensor result synchronizers
     - clk_core
     - 4
     - SPI request and sensor result waiting
   * - ``u_root``: hold-off counter, status idle flag
     - clk_core
     - 6
     - close condition and STATUS idle bit
   * - ``u_root``: enable registers of the clk_core root gates
     - clk_core
     - 7
     - control (shared by the reorder and egress gates), three copy units,
       west, east, spill
   * - ``u_root``: enable register and hold-off counter of
       ``u_gate_history``
     - clk_bus
     - 6
     - history bus gate

The wake sources are levels, computed in the always-on set from the
registers above and from the frozen state of the gated units:

* the event FIFO is not empty (the synchronized write pointer differs from
  the read pointer);
* a frame is open at the ingress port (the synchronized activity flag);
* an SPI request is waiting (the synchronized request toggle differs from
  the last one served by the register file);
* a sensor result is waiting (the synchronized result toggle differs from
  the last one taken);
* a domain reset or soft reset is in progress (rst_engine_n low, a soft
  reset bit of CTRL set, the ingress or egress domain reported in reset).

The control, reorder and egress gates share one enable register,
control_enable, on the ungated root clock. It is set while any wake source
is set, while any unit reports busy (scheduler and frame queue, release
pointers not yet caught up, spill/fill engine, copy units, reorder buffer,
egress port), while the enable of a copy, slot or spill gate is set, and
for 16 cycles after all of these have cleared. The busy flags are four
registers of the gated units: the scheduler's idle flag, which covers the
frame queue, the copy units and the spill/fill engine from the miss commit
to the engine's done, the ingress port's release pointer flag, and the idle
flags of the reorder buffer and of egress. holdoff is loaded with 16 on
every edge at which a wake source, a busy flag or an enable is set and
otherwise counts down to 0, so control_enable falls 17 edges after the last
such edge. The wake sources enter the enable register directly. A source that appears on clk_core edge N sets
the enable on edge N+1, and edge N+2 is the first edge of the control tree,
one cycle later than with no gating. A request that arrives in the cycle a
gate closes is a level, so it opens the gate again two edges later. Because
the three gates open together, a unit that receives a one-cycle pulse from
another of them (the scheduler's frame-open to the reorder buffer, the
reorder buffer's first byte to egress) is clocked whenever its sender is.

The copy, slot and spill gates keep their enables from the scheduler: a
unit that gives work to a gated block raises the block's enable at least
one cycle before presenting the work and keeps it until the block reports
idle, and a copy unit's gate also stays open while its disp_ready is low
and through the engine reset. These enables are registered on the ungated
root clock, from the scheduler's registered gate requests. The request rises
with the commit of a dispatch or a miss, and the enable at the root a cycle
later, together with disp_valid or sp_valid. The first edge of the copy or
spill unit is therefore the one that takes the work, and the rule of one
cycle ahead holds at the request, not at the gate. The history bus gate
opens from the spill gate's enable, which rises one core cycle before the
spill/fill engine accepts a job, and not from the engine's busy flag, which
would open it too late for the first bus word of a fill. history_enable
takes the spill enable on the next clk_bus edge, so the first bus word of a
fill reaches the pins in either bus phase, with no bus edge to spare when the
accept comes in the core cycle before a bus edge. It stays open for 16 bus
cycles after the spill gate's enable falls, so that the bus controls return
to idle before it closes.

Each enable is registered beside its gate. Its inputs are registered busy
flags launched in the gated units, so each enable path has one core period
less the insertion delay of the sender's tree. The reorder enable of the
egress gate and the spill enable of the history gate are clk_core registers
read by clk_bus gates. They are the only clk_core signals that clk_bus logic
takes outside a bus_tick cycle, and each is timed as a single-cycle path of
one core period. Every enable register is set by its domain's reset, so a
domain reset keeps its gates open for its whole duration. The clk_core
enables and holdoff are set by rst_engine_n and the history enable by
rst_bus_n. Each is a register on a free clock, so it takes its reset value
on the first edge even when a simulation starts with the reset already low.
In shift mode scan_en opens every gate.

The idle bit of STATUS is the status idle flag of ``u_root``. It is set when
the event FIFO is empty, no frame is open at the ingress port and every unit
reports idle, and it does not look at the SPI request or sensor wake
sources, so a STATUS read that wakes the chip still reads idle. It is 0
while rst_engine_n is low. It is an always-on register, so an SPI read never returns a value that a closed gate
left behind.

The registers of the gating unit are named as below, and the testbench
observes them under ``u_core.u_root``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Meaning
   * - wake
     - any wake source (combinational, into control_enable)
   * - holdoff[4:0]
     - cycles left before the control, reorder and egress gates may close
   * - idle
     - STATUS idle bit
   * - control_enable
     - enable of ``u_gate_control``, ``u_gate_reorder`` and ``u_gate_egress``
   * - copy_enable[2:0]
     - enables of the copy unit gates
   * - west_enable, east_enable
     - enables of the slot group gates
   * - spill_enable
     - enable of ``u_gate_spill``
   * - history_enable, history_holdoff[4:0]
     - enable of ``u_gate_history`` and its hold-off, on clk_bus

8 Pads and package
==================

The die has 92 pads in a 100-pin LQFP, and the eight package pins left over
are not connected. The pads per side are counted below. The pin list by side
is in interface section 2.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 14 14 14

   * - Side
     - Signals
     - Core pair
     - I/O pairs
     - Analog
     - Pads
     - LQFP side
   * - North
     - 20
     - 1
     - 1
     - 0
     - 24
     - 25
   * - East
     - 18
     - 1
     - 1
     - 0
     - 22
     - 25
   * - West
     - 22
     - 1
     - 0
     - 0
     - 24
     - 25
   * - South
     - 13
     - 1
     - 2
     - 3
     - 22
     - 25
   * - Total
     - 73
     - 4
     - 4
     - 3
     - 92
     - 100

The history data and control pads and hs_clk are on the north side, close
to ``lzs_spill`` and the hs_data capture registers, and the 18 address pads on
the east side. The east supply pads stand at its south end, and the three
sensor pads at the east end of the south side beside the sensor. The order
within a side is set by the floorplan.

Inputs use sg13g2_IOPadIn. The outputs of the 57.6 MHz ports (ig_ready,
eg_clk, the egress outputs, hs_clk, hs_addr and the history bus controls)
use sg13g2_IOPadOut30mA and hs_data sg13g2_IOPadInOut30mA, while irq and
spi_miso use sg13g2_IOPadOut16mA. Core supply pairs are sg13g2_IOPadVdd and
sg13g2_IOPadVss, I/O pairs sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, and the
sensor pads sg13g2_IOPadAnalog. The gaps in a side are closed with the kit's
filler cells. The die gets a seal ring and metal fill.

9 Port budgets
==============

The budgets below are the specification's. They are counted at the pads
against the named clock's edge at its pin.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - hs_addr, hs_data, hs_ce_n, hs_we_n, hs_oe_n
     - hs_clk
     - 1.5, 8.5 ns
     - 0.0, 7.5 ns
   * - ig_data, ig_valid, ig_sof, ig_eof
     - ig_clk
     - 1.0, 8.0 ns
     -
   * - ig_ready
     - ig_clk
     -
     - -1.0, 7.0 ns
   * - eg_data, eg_valid, eg_sof, eg_eof
     - eg_clk
     -
     - -1.0, 7.0 ns
   * - eg_ready
     - eg_clk
     - 1.0, 8.0 ns
     -
   * - spi_cs_n, spi_mosi, spi_miso
     - spi_sck
     - 0.0, 40 ns
     - 0.0, 40 ns
   * - every port in shift mode
     - its shift clock
     - 0.0, 10 ns
     - 0.0, 10 ns

ig_ready takes the output budget of the egress data, and eg_ready the input
budget of the ingress data. Every output drives 9.5 pF of board load. rst_n and irq are
asynchronous and carry a set_max_delay of one core period, as the internal
crossings do.

Read data on hs_data are captured on the clk_bus edge after the hs_clk edge
that sampled the address. With about 4.5 ns for hs_clk to leave through its
pad, 8.5 ns for the SRAM and 0.26 ns of uncertainty, 4.1 ns of the 17.36 ns
period remain for the input pad, the wire and the capture register. The
capture registers are therefore placed beside the hs_data pads, where about
2.6 ns of slack was estimated. At placement (run chip-place-2), with the
clocks propagated through the pads and no clock tree yet, these inputs read
-1.53 ns, so the figure stays open until the clock tree is built. Egress
data launch on the same clk_bus edge as eg_clk, so the 1.0 ns of output hold
is met by delay on the data path, which leaves about 6 ns of setup slack.

The sensor's enable is launched and its result captured on the falling edge
of clk_sens. The enable then has 277.76 - 20 = 257.76 ns of margin against
its 20 ns setup, and the result 277.76 - 150 = 127.76 ns after its 150 ns
output delay.

The sensor has no reset, so ``lzs_sensor_ctl`` holds the enable low for
longer than a conversion after rst_sens_n is released, and takes a done only
while its own enable is high. A conversion that the sensor was running at reset
therefore never reaches SENSOR (interface section 9).

10 Floorplan
============

10.1 Die and core
-----------------

The west side sets the die height. It holds 24 pads at a pitch of 81 um, an
80 um pad cell and a 1 um filler, so that no supply pad abuts another pad.
The pads stand between two corner cells of 180 um, and each die edge keeps
140 um for the 70 um bond pads and the seal ring. The side therefore needs
24 x 81 + 2 x 180 + 2 x 140 = 2,584 um, rounded up to a die height of
2,600 um. The core starts 40 um inside the inner edge of the pads, about
360 um from each die edge, which leaves room for the supply ring on
TopMetal1 and TopMetal2. On the row grid of 3.78 um the core is 496 rows,
1,874.88 um high.

Utilization counts the standard cells of the top level, the cells inside
the copy units, the SRAMs and the sensor against the core area. The core
width is set for 53%. The plan sized it from the estimate of 31,000 cells,
with a 20 um gap between pads and core and no filler between pads. The
layout was sized again from the cell areas of the first placement (run
chip-place-1), which still had four copy units, with the scan flip-flops,
the repair buffers and the tie cells counted. Both sizings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Layout
   * - standard cells
     - 31,000 at about 23 um2, copy units included, 0.72 mm2
     - about 33,000 at the top level, 0.570 mm2
   * - cells inside the copy units
     - in the line above
     - 4 x 0.0905 = 0.362 mm2
   * - twelve SRAMs
     - 1.81 mm2
     - 1.808 mm2
   * - sensor, 320 x 260 um
     - 0.08 mm2
     - 0.083 mm2
   * - total placed
     - 2.61 mm2
     - 2.823 mm2
   * - core at 53%
     - 4.93 mm2
     - 5.33 mm2
   * - core height
     - 1.88 mm
     - 1.875 mm
   * - core width
     - 2.62 mm
     - 2.840 mm (2,839.68 um on the 0.48 um site grid)
   * - die edge to core, each side
     - 340 um
     - 360 um
   * - die
     - 3.30 x 2.56 mm
     - 3.56 x 2.60 mm

The plan's average of 23 um2 per cell assumes that about a quarter of the
cells are scan flip-flops (sg13g2_sdfrbpq_1 is 63.5 um2) and the rest small
gates of about 10 um2. The layout has more cells than that estimate. The top
level synthesized to 24,013 cells with four copy units against the 15,000
planned (section 2). Placement then gives every constant pin a tie cell of
its own, such as the parked BIST pins of the SRAMs and the reset pins of
flip-flops without a reset, which made 6,166 tie cells in run chip-place-2,
and repair adds about 5,300 buffers. Ties and buffers are small, so the top
level's placed cells average 17.7 um2.

With three copy units the outline gave a placed utilization of 51.0% in
run chip-place-2 as scripts/check_floorplan.py counts it, with each copy
unit counted by its own cells. The netlist at RTL freeze (section 15)
places at 50.7%: 0.537 mm2 of top-level cells, 0.272 mm2 of cells inside
the three copy units and 1.891 mm2 of SRAMs and sensor, 2.700 mm2 in all.
At 53% that needs a core of 5.094 mm2, which at the fixed height of
1,874.88 um is 2,716.80 um wide on the site grid, so the outline that 53%
gives is listed below. The layout of the first full pass keeps the
3,560 x 2,600 um die and its 2,839.68 um core, which holds the design at
50.7% (54.6% counting the copy units' whole footprint) and leaves room for
the clock tree and the hold cells that placement does not yet count. The
check holds the placed design to 53% +/- 3%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Core
     - Die
   * - at 53% from the placed figures at RTL freeze
     - 2,716.80 x 1,874.88 um
     - 3,436.80 x 2,600 um
   * - layout of the first full pass
     - 2,839.68 x 1,874.88 um
     - 3,560 x 2,600 um

The north and south sides need far less than the die's width for their 24
and 22 pads, so their pads are spread at 121 and 132 um, and the 22 east
pads at 89 um. The top level's cells fill about 19% of the area left
between the macros, which leaves room for the buffers of the long crossbar
wires and for the clock tree.

10.2 Regions
------------

The floorplan follows the data flow. Ingress is in the northwest, the copy
units stand in one column in the middle between the two slot columns, the
history bus is in the north strip and the northeast corner, the reorder
buffer runs along the south and egress is in the southwest. The regions are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - West slot column
     - four history slots in two pairs, 40 um apart. Each pair is an SRAM
       with its pins down (R0) over a mirrored one with its pins up (MX),
       so that their pin edges face a shared 120 um channel that opens east.
   * - Northwest corner
     - ingress buffer with its pins facing south over a 100 um channel,
       ``lzs_ingress`` in that channel next to the ingress pads
   * - East slot column
     - four history slots in two pairs level with the west ones, MY over
       R180, with their channels opening west
   * - North strip and northeast corner
     - ``lzs_spill`` and the history bus registers under the north pads, in
       the 76 um strip above the copy units and in the corner above the east
       slot column, which is as high as the ingress buffer and its channel
   * - Centre column
     - the three ``lzs_copy`` blocks, 120 um apart and centred between the
       slot columns, turned R0, MX and R0 from the top. The upper two face
       the channel between them with their pins, and the lowest faces the
       reorder channel.
   * - Corridors beside the centre column
     - the client side of ``lzs_xbar`` with the per-slot request selects,
       ``lzs_sched``, ``lzs_ibread`` and ``lzs_regs``, and the buses that
       run north to south past the copy units
   * - South row
     - the three reorder buffer SRAMs side by side with their pins facing
       north (MX), ``lzs_reorder`` in the reorder channel above them, and
       a 30 um strip below them for the egress pad connections
   * - Southwest corner
     - ``lzs_egress`` next to the egress pads and ``lzs_spi`` next to the
       SPI pads
   * - Southeast corner
     - sensor in its 30 um ring, one ring width inside the core, digital
       pins facing west, analog pins facing south to its pads

The regions fit the 2,839.68 x 1,874.88 um core as follows. A slot pair is 2 x
219.77 + 120 = 560 um high, so the west column, with the ingress buffer, its
100 um channel and both pairs, is about 1,480 um high. The reorder row stands
30 um above the core's south edge and leaves a reorder channel of about 147 um
below the slot columns, where at least 100 um is required. It is 3 x 685.92 =
2,058 um long on the site grid and ends 60 um short of the sensor's ring, so
that the sensor's digital pins have a way out to the west. The copy column is
3 x 400.68 + 2 x 120 = 1,442 um high. Above the reorder row and a 100 um
channel it leaves 83 um of the core's height, so the north strip is 76 um
with about 7 um to spare. The reorder channel carries the lowest copy
unit's 222 pins, the reorder banks' pins and the buses that turn up the
corridors. At 80 um (86 um with the spare) global routing ended one track
short at its ends, so it takes 20 um of the north strip. The first plan had a 220 um north strip because it
stacked the copy units without channels. The slot columns are 1,468 um apart,
which leaves a corridor of about 534 um on each side of the copy column.

The standard cells are placed by the global placer without regions. The
places of the units' logic in the table above are where their connections
are expected to take them, and no script enforces them.

The floorplan script finds every macro by query and writes no coordinate of
its own. It sorts the SRAMs into the ingress buffer, the reorder buffer and
the slots by instance name, with the first half of the slots in the west
column. It takes every instance of ``lzs_copy`` for the centre column and
stops with an error when the column does not fit between the reorder
channel and the north strip, or when the reorder channel is narrower than
100 um. Of the unturned orientations the sensor gets the one that puts its
analog pins nearest the south edge and its digital pins nearest the west
edge.

Each SRAM has a halo of 10 um and each copy unit one of 5 um. Gaps of less
than 60 um between two macros, or between a macro and the core edge, get
soft placement blockages, and the wider pin channels stay open. The sensor
ring holds no cells and no rows, so that no supply rail follows the rows in.
Every layer is blocked over the sensor and its ring, except a corridor on
each pin's own layer from the ring's outer edge to the pin, so no routing or
grid other than the sensor's own pin connections enters the sensor or its
ring. AVDD and AVSS run on Metal2 from their analog pads to the sensor's
supply pins (section 10.4).

10.3 Routing layers
-------------------

Signals are routed on Metal1 to Metal5, with Metal1 left to the cells' pins
and rails, so the routers start at Metal2. Each slot channel carries the
read registers of its two slots beside their pins and the request buses
from the centre, about 180 nets, on Metal3 and Metal5. The SRAMs block
Metal1 to Metal4, so pad connections cross the slot columns on Metal5 or in
the channels.

``lzs_copy`` routes its own signals on Metal2 to Metal4 above its Metal1
rails. Its abstract view does not show those wires before the unit is
routed, so the chip keeps Metal1 to Metal4 clear over each copy unit, except
a 2 um strip along its pin edge, and routes over it on Metal5 alone. Metal5
runs east to west, so wires that run north to south pass the copy column in
the corridors beside it. The chip's TopMetal1 stripes stay off the copy
units too, except over their own TopMetal1 supply pins (section 11).

The global router blocks its top layer over a macro wherever the macro
obstructs the layer below. With Metal5 as its top layer it found no
capacity over the copy units, and run chip-place-1 overflowed by 13,862,
of which 12,773 lay over the units. The global router therefore takes
TopMetal1 as its top layer and gives it no capacity. Metal5 over the copy
units is then counted, its resources rise from 1,474,538 to 1,814,189, no
signal is routed on TopMetal1, and run chip-place-2 routes globally with no
overflow. The capacity is reduced by 65% on Metal2, which detailed routing
finds most crowded, by 50% on Metal3 and by 15% on Metal4 and Metal5.

10.4 Sensor supplies
--------------------

Each sensor supply is joined to the pad pin of its sg13g2_IOPadAnalog pad
through that pin's core-side port, which lies on Metal2 at the top edge of
the cell (x 26.105 to 50.875 um, y 179 to 180 um in the cell's frame) and
has no series resistor. The sensor pins avdd and avss therefore share the
bond pad's net, sens_avdd or sens_avss, which is a supply net of its own
with no connection to VDD or VSS. aout stays on the pad's padres pin,
behind the kit's 586.9 ohm series resistor, because an observe output into
a high-impedance probe loses nothing to it and keeps the pad's secondary
protection.

Each supply runs from the port up into the band between pads and core,
across the band in strips that fill its height, each narrower than the
30 um above which Metal2 needs slits, and up the ring's corridor on
Metal2 at the sensor pin's 10 um width. The targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Series resistance, core-side port to sensor pin
     - at most 1 ohm per rail, from the drawn shapes with the slow
       corner's sheet and via resistance (SG13G2 Process Specification,
       sections 2.13 and 2.14, maximum values)
   * - Current the wires are sized for
     - 5 mA per rail within the technology LEF's DC current density
       (Metal2 2 mA/um, so at least 2.5 um)
   * - Drop at that current
     - at most 5 mV per rail

The sensor's sheet gives no supply current, so the 5 mA is an assumption
that the analog team must confirm. Inside the pad the node climbs 176 um
from the bond pad to the core-side port on nine Metal2 fingers of 0.61 um,
which the LEF does not show. Read from the kit's layout of the cell with
the same sheet and via resistance (``scripts/pad_resistance.py``), it adds
3.35 ohm per rail, 17 mV at 5 mA, outside the 1 ohm target. The fingers
carry 11 mA at the LEF's current density.

Release 1.2 makes this change on the metal layers of release 1.1 alone,
whose base layers are kept as after a base-layer tape-out, and the
floorplan takes it at the next full layout.

11 Power
========

Each side has one core supply pair. The chip grid uses Metal5, TopMetal1 and
TopMetal2, and its Metal5 stripes cross the upright Metal4 supply pins of
every SRAM. Each ``lzs_copy`` has its own grid on Metal1, Metal4 and
TopMetal1, with its supply pins on TopMetal1 joined from the chip's
TopMetal2. The sensor's supplies come from its own analog pads (section 10.4).

The static IR drop limit of 3% per rail applies from the pad to every cell.
Inside a copy unit the drop of the block grid adds to the chip grid's drop
at the block's pins, so the limit is shared as 2.5% for the chip and 0.5% for
``lzs_copy``. At 1.20 V these are 30 mV and 6 mV of the 36 mV. The chip takes
the larger share because its current comes from four supply pairs at the die
edge, and the copy units sit in the centre column, 0.4 to 0.9 mm from the
nearest core supply pad. A copy unit is a 400 um block with a dense grid of
its own, so 6 mV is enough inside it.

Idle power, with the clocks running and no traffic, must stay at or below
15% of the full-load standard-cell power, and full load is the sustained
workload of section 12. At the 19.07 mW of full load measured on the first
full layout (run chip-final-4, typical corner) the limit is 2.86 mW. With the
gating of section 7.1 the idle power is shared out as listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of idle power
     - Budget
     - Share of full load
   * - clk_core trunk from the pad to the root, and the always-on tree in
       the root region
     - 0.60 mW
     - 3.1%
   * - always-on registers on clk_core and clk_bus
     - 0.30 mW
     - 1.6%
   * - ig_clk trunk and its ungated registers
     - 0.30 mW
     - 1.6%
   * - bus divider and the forwarded hs_clk and eg_clk
     - 0.30 mW
     - 1.6%
   * - spi_sck and clk_sens trees and registers, leakage of every cell
     - 0.10 mW
     - 0.5%
   * - margin
     - 1.26 mW
     - 6.6%
   * - total
     - 2.86 mW
     - 15%

The idle figure is taken from an idle window of the workload run and
compared with the full-load figure from the same run.

12 Sustained workload
=====================

The workload is 1,500-byte decoded frames at 3:2 compression over 64
contexts, with one frame in four missing and ig_clk at 57.6 MHz. Egress must
stay at least 90% busy. The cost of one frame at each stage is listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Work per frame
     - Core cycles
   * - egress, one byte per clk_bus cycle
     - 1,502 bytes
     - 3,004
   * - ingress, one byte per ig_clk cycle
     - 1,002 bytes
     - 2,004
   * - decode in one copy unit
     - 1,500 bytes
     - about 1,520
   * - history bus, one miss in four
     - 1/4 x 4,102
     - about 1,026

Egress is the slowest stage, so in steady state frames back up in front of
it, and the bus is about a third busy. At 90% egress may be idle for at most
3,004 / 0.9 - 3,004 = 334 core cycles per frame.

A miss is hidden when its fill ends before egress reaches the frame. With
egress as the bottleneck the reorder buffer is full when a header arrives,
so the frame stands behind at least two decoded frames (6,008 core cycles of
egress), and the fill needs about 4,100. A single miss is therefore hidden
with about 1,900 cycles to spare. Misses share the bus one at a time. The
i-th of a run of consecutive misses is filled after i x 4,102 cycles, while
egress reaches it after 6,008 + (i - 1) x 3,004. Two misses in a row are
hidden (8,204 against 9,012), and a third arrives about 290 cycles late.
Runs of three occur in one frame in 64 when one frame in four misses at
random, so they cost a few cycles per frame against the 334 allowed. Egress
may start a frame before its decode has finished (section 3, step 5), so the
decode time after the fill adds only some tens of cycles.

The run starts with a warm-up that brings all 64 contexts in, so that every
later miss spills a written slot and fills a written image. The figures count
only frames whose header arrives after the warm-up. The testbench prints them
from its workload run as listed below, and they are held to the
specification's goals.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Line
     - Meaning
     - Goal
   * - FIGURE egress_busy_pct
     - eg_clk cycles with a transfer, in percent, over the measured window
     - at least 90
   * - FIGURE miss_pct
     - frames that missed, in percent
     - at least 25
   * - FIGURE miss_bus_cycles
     - core cycles of history bus per miss, mean
     - at least 4,096

13 Scan
=======

The design has full scan with eight chains, shifted at 25 MHz (40 ns) with
test_mode and scan_en high. In test mode the chain inputs are ig_data[7:0] and
the chain outputs eg_data[7:0]. Every divided clock is clk_core through its
clock mux, so each chain runs on one shift clock. Chains 0 to 5 hold the
clk_core family, including the copy units' own chains as segments. Chain 6
holds the ig_clk registers and is shifted by ig_clk, and chain 7 the spi_sck
registers, shifted by spi_sck. The root clock gates are forced open by
scan_en. The sensor, the SPI arming flip-flop (clocked by spi_cs_n) and the
SRAMs are outside the chains. The sensor's clock is held low and its outputs
are blocked in test mode, and the history bus controls are held inactive, as
section 7 states.

Capture runs at the shift clock with scan_en low and is not timed as a
separate mode.

The chains are stitched by clock and by location once the cells are placed.
The clk_core flip-flops of the top level are split into six upright bands of
equal count, one for each of chains 0 to 5, and each chain walks its band in
row bands of 20 um, so that neighbours in the chain are neighbours on the
die. Chains 0 to 2 end at the scan input of a copy unit, whose own chain
leaves on its scan_out to the eg_data pad. Chains 3 to 7 end in a mux on
test_mode in front of their eg_data pad. Each of chains 0 to 2 therefore
also holds a copy unit's 812 flip-flops and is about twice as long as chains
3 to 5, so these three chains set the shift time. The lengths of run
chip-place-2 are given in section 15.

14 Model checking
=================

The scheduler's protocol (slot binding, reference counts, same-context
order and the page reserve) is model-checked. The results, what each model
leaves out, and the choices its writer had to make are in the
`model-checking results <model_check.rst>`_. Three of its findings changed
this specification: the cap of 32 pages on younger frames (section 6.1), the
retirement of a sequence number at delivery (section 6.1), and the mark of a
full history in image byte 0 alone (section 6.2). Each counterexample found
there is replayed at the pins by a case of the testbench run ``slots``.

15 Measured figures
===================

The figures below are entered as the runs named report them, and runs/
holds the record of each run. The synthesis figures count cells in the cell
report of each level (synth_cells.txt). The chip's placed figures come from
its reports after the place stage, before any clock tree, and count the
standard cells of the top level, without pads, SRAMs and copy units. Timing
is in mode func unless shift is named, setup at the slow corner and hold at
the fast one.

.. list-table::
   :header-rows: 1
   :widths: 28 20 36 16

   * - Figure
     - Planned
     - Measured
     - Run
   * - cells of ``lzs_copy`` at synthesis
     - 4,000 (section 3)
     - 4,820, of which 346 buffers, 812 flip-flops and 40 clock gates
     - chip-synth-1
   * - cells of the chip's top level at first synthesis, four copy units,
       copy units excluded
     - 15,000 (section 2)
     - 24,013, of which 2,443 buffers, 4,834 flip-flops and 230 clock
       gates
     - chip-synth-1
   * - ``COPY_UNITS``
     - 4 (section 2)
     - 3 (section 2)
     - chip-synth-1
   * - cells of the chip's top level at synthesis, three copy units,
       copy units excluded
     - 19,000 (31,000 less 3 x 4,000)
     - 21,933, of which 2,183 buffers, 4,676 flip-flops and 218 clock
       gates, and 4,820 in each copy unit, 36,393 in all
     - chip-place-2
   * - ``lzs_copy`` placed
     - 4,000 cells, 400 x 400 um
     - 5,715 cells of 99,424 um2, 64.7% of its 390.72 x 393.12 um core,
       die 400.32 x 400.68 um
     - copy-route-1
   * - ``lzs_copy`` routed: setup, hold, static IR drop, power
     - setup and hold at least 0, IR drop at most 0.5% (section 11)
     - setup +0.045 ns, hold +0.065 ns, IR drop 0.015%, 2.23 mW
     - copy-route-1
   * - chip's top level placed
     - 31,000 cells, copy units included
     - 31,102 standard cells, of which 5,291 repair buffers, 6,166 tie
       cells, 4,676 flip-flops and 218 clock gates, and 5,715 in each copy
       unit, 48,247 in all
     - chip-place-2
   * - chip timing and global route at placement
     - setup and hold at least 0 at sign-off, no overflow
     - setup +0.064 ns, in shift +2.312 ns, hold +0.050 ns, global-route
       overflow 0
     - chip-place-2
   * - placed core utilization
     - 53% (section 10.1)
     - 51.0% by scripts/check_floorplan.py, 54.9% counting the copy
       units' footprint
     - chip-place-2
   * - scan chains
     - eight (section 13), chains 0 to 5 balanced
     - eight. Chains 0 to 2 hold 728 flip-flops of the top level each and
       then a copy unit's 812 (1,540 in all), chains 3 and 4 hold 728,
       chain 5 723, chain 6 (ig_clk) 249 and chain 7 (spi_sck) 63.
     - chip-place-2
   * - registers clocked in idle
     - about 300 (section 7)
     - to be measured
     - not run
   * - die outline at RTL freeze
     - 3.30 x 2.56 mm (section 10.1)
     - 3,436.80 x 2,600 um at 53% from the placed figures (section 10.1);
       the first full pass keeps 3,560 x 2,600 um
     - chip-cts-1
   * - core outline at RTL freeze
     - 2.62 x 1.88 mm (section 10.1)
     - 2,716.80 x 1,874.88 um at 53%; the first full pass keeps
       2,839.68 x 1,874.88 um (50.7% placed)
     - chip-cts-1

"To be measured" stands only where nothing has been measured yet. RTL
freeze is declared in the README with its commit. The chip's clock tree,
routing and sign-off figures are in runs/runs.rst and the README.

A synthesis of the chip with its hierarchy kept, also with four copy units,
gave the counts per module listed below. They come from a separate run and
do not add up to the flat counts above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Module
     - Cells
     - Estimate (section 3)
   * - ``lzs_copy``, each of four
     - 3,970
     - 4,000
   * - ``lzs_reorder``
     - 6,249
     - 2,500
   * - ``lzs_sched``
     - 6,033
     - 2,500
   * - ``lzs_xbar``
     - 4,030
     - 5,000
   * - ``lzs_spill``
     - 1,233
     - 900
   * - ``lzs_ingress`` and ``lzs_afifo``
     - 703 and 304
     - 1,200
   * - ``lzs_regs``
     - 437
     - 2,000 with ``lzs_spi``
   * - ``lzs_ibread``
     - 416
     - 600
   * - ``lzs_spi``
     - 166
     - with ``lzs_regs``
   * - ``lzs_sync``
     - 64
     - in ``lzs_clkrst``
   * - ``lzs_egress``
     - 62
     - 500
   * - ``lzs_clkrst``
     - 41
     - 200
   * - ``lzs_sensor_ctl``
     - 40
     - 250
