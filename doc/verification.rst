=================================
sweetgale-lzs verification record
=================================

1 Testbench
===========

The chip is verified at its pins by one self-checking testbench,
``tb/sweetgale_tb.sv``, written from the
`interface specification <interface.rst>`_ and the
`specification <spec.rst>`_. It drives the ingress port, the SPI slave and
eg_ready, and models the external SRAM of the history bus
(``tb/history_sram.sv``). The twelve runs of the sign-off bench make every
check at the pins. The gating runs (sleep, sleep_status, sensor_start in
``tb/sweetgale_gating.svh``) and the gate monitor (``tb/gate_monitor.sv``,
section 1.1) read the gating unit's registers under ``u_core.u_root``, its
gated clocks, the handshakes between the units of ``lzs_core`` and the
state of the sensor's model. The history latency monitor
(``tb/history_latency_monitor.sv``, section 1.2) reads the copy units'
history read ports and the slot SRAMs. The sign-off bench takes twelve
runs at most and may not reach inside the design, so these build apart
with GATING_PROBES in ``make bench-gating``, which runs the twelve runs
again with both monitors on, then the three gating runs and the workload
under egress back-pressure. CI runs it with ``make bench-gating-bad``,
``make bench-gating-open-bad`` and ``make bench-latency-bad``. The gating
build is therefore not part of sign-off's netlist simulation, coverage or
mutants.

The expected egress of each run comes from the reference model
``model/lzs_model.py``, which decodes frames as the interface specification
states and tracks which contexts are resident in the eight slots.
``model/make_cases.py`` uses the model and the LZS compressor
``model/lzs_compress.py`` to write one case per run into ``tests/cases/``:
the ingress bytes, the expected egress bytes, and for each frame its
context, its flags for the run and the context whose slot its miss must
spill.

The checks below are made in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Check
   * - egress frames
     - every frame leaves in arrival order with its context byte, its
       decoded bytes and its status byte as the model gives them. No byte
       leaves outside a frame, and no eg_sof comes inside a frame.
   * - egress handshake
     - a byte presented with eg_valid holds, with its eg_sof and eg_eof,
       until it is taken
   * - history bus
     - the SRAM model checks every bus cycle: a read only of words written
       since rst_n, an idle cycle between a write and a read and after a
       read data cycle, hs_oe_n low for reads only and in the read data
       cycle after each read. Like the part, the model drives hs_data only
       while hs_oe_n is low, so a word read without its read data cycle
       reaches the chip as FF from the pull-ups. Every spill and
       fill must be a burst of words 0 to 1,023 of one context, except in
       rst_core and rst_chip, where a reset may cut a burst.
   * - spi_miso
     - every bit of every transfer, 0 where no read data are due
   * - outputs in reset
     - whenever rst_n is pulled low during a run, ig_ready, eg_valid,
       eg_sof, eg_eof, irq, spi_miso, eg_clk and hs_clk are low and the
       history bus controls are high
   * - completion
     - every frame that must leave does so within the run's time limit, and
       a watchdog ends a run that hangs
   * - clock gates
     - no transfer is lost or repeated behind a stopped root clock, a
       wake source opens the control gate in time, and every root gated
       clock passes exactly the edges that its enable register allows
       (section 1.1)
   * - history reads
     - every history read of a copy unit returns at its port in the cycle
       that ``HR_LATENCY`` sets, and no other word reaches the port
       (section 1.2)

ig_clk runs 10 ps per cycle slower than twice the core period, so its phase
sweeps across clk_core during a run. eg_ready is driven high, at random with
a set percentage, or low, as each run asks. Six runs (workload, ordering,
mix, rate, regs and slots) also compare the context written by every spill
on the history bus with the model's victim, and MISSES with the model's
count of misses.

Every run starts with a pulse of spi_cs_n at 1 ns, and rst_n falls at 5 ns
and is held low for about 200 ns. Section 8 gives the reason.

1.1 Gate monitor
----------------

The gate monitor is active in every run while rst_n is high and test_mode
is low. It samples the units in the second half of each core cycle and
checks the edge that ends the cycle against the gated clocks of
``u_core.u_root``. A transfer from one unit to another must find the
clocks of both the sender and the receiver running at that edge, or it
would be lost (receiver stopped) or taken twice (sender stopped with its
output held). This is stronger than checking the enable registers, because
it judges each gate's clock output and therefore also the enable terms
outside the register (disp_ready and the engine reset of a copy gate, and
scan_en). The transfers and the clocks that each needs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Transfer
     - Clocks
     - Edges from the transfer
   * - dispatch (disp_valid and disp_ready)
     - control, the copy unit
     - 1
   * - done pulse of a copy unit
     - control, the copy unit
     - 1
   * - ingress buffer grant
     - control, the copy unit
     - 4 (data 3 cycles later)
   * - byte to the reorder buffer (rb_valid and rb_ready)
     - reorder, the copy unit
     - 1
   * - history read (hr_valid)
     - control, the client (copy unit or spill/fill engine)
     - 5 (the read latency)
   * - history write (hw_valid)
     - the client
     - 1
   * - slot read (slot_a_read) or slot write
     - west or east, by slot
     - 2 (SRAM edge and capture)
   * - spill/fill request (sp_valid and sp_ready), done pulse
     - control, spill
     - 1
   * - frame open, frame done and delivered pulses
     - control, reorder
     - 1
   * - beat into egress (eo_valid and eo_ready on a bus_tick)
     - reorder, and egress at that clk_bus edge
     - 1
   * - byte taken at the egress pins
     - egress, at that clk_bus edge
     - 1
   * - bus cycle (hs_ce_n low)
     - history, at the clk_bus edge that ends it
     - 1
   * - ingress buffer write (ib_write)
     - the gated ingress clock, at that ig_clk edge
     - 1

The wake sources are levels, so they may be seen while the control clock is
stopped. For each cycle in which one is present (event FIFO not empty,
frame open at ingress, SPI request, sensor result, engine reset, soft reset
bit, ingress or egress domain in reset), the control clock must run on one
of the next two edges. Transfers inside one gated group (the scheduler and
the event FIFO read side, for example) stop together and are not checked.
The monitor does not see the handshake between the core and the bus side
of the spill/fill engine, which is covered by the burst checks of the SRAM
model, and it does not check that the wake sources themselves are formed
right, beyond what the runs see at the pins.

``make bench-gating-bad`` applies ``tests/cases/gating_bad.patch``, which
lets the control gate close while units report busy, runs sleep_status and
passes only when the monitor reports a lost transfer and the run ends with
BENCH FAIL. Its first report is::

  ERROR gate monitor: reorder clock stopped at an edge that a beat into egress needs, at 7092.6 ns

A gate that stays open loses no transfer and only costs power, so the
transfer checks cannot see it. The monitor therefore also samples the
enable registers of ``u_core.u_root`` in the low phase of clk_core, while
the gate latches are open, and each gated clock must pass the next edge
if and only if its enable was high. The control, reorder and copy, west,
east and spill clocks are judged at every core edge, and the history and
egress clocks (history_enable and control_enable) at every clk_bus edge.
``make bench-gating-open-bad`` applies ``tests/cases/gating_open.patch``,
which ties the enable pin of the spill gate high, runs sleep and passes
only when the monitor reports the spill clock running with its enable low
and the run ends with BENCH FAIL. Its first report is::

  ERROR gate monitor: spill clock ran at an edge with its enable at 0, at 322.2 ns

1.2 History latency monitor
---------------------------

The requirements allow a history read 5 core cycles from its issue by a
copy unit. The copy unit launches hr_valid and hr_addr from its issue
register and takes hr_data into its input register, and the crossbar and
the slot SRAMs lie between the two (specification section 4). The
monitor judges each read at the copy unit's port and counts its latency
as defined below.

A read's request cycle is a core cycle in which hr_valid is high at the
port of an ``lzs_copy`` instance. The word that the read must return is
the word held at hr_addr by the slot that the scheduler binds to the unit
(bind_valid and bind_slot). It is read from the slot SRAM's model in the
request cycle. The read's return cycle is the first cycle after the
request cycle, and after the unit's previous return, in which hr_data at
the port holds that word. The latency is the return cycle less the
request cycle, in core cycles. The issue register loads on the edge that
starts the request cycle, and the input register takes hr_data on the edge
that ends the return cycle. A latency of L at the port is therefore L + 1
cycles from issue to capture, and the requirement allows at most 4 at the
port. The copy unit takes hr_data ``HR_LATENCY`` cycles after the request
(3 in ``lzs_pkg``), so the monitor holds each read to that figure, which
is the tighter one.

hr_data has no valid signal and holds its word between reads. A read of
the word that the port already holds therefore shows no return. It is
matched in the first cycle that qualifies, and its latency is not
counted. Only a return that changes hr_data is timed. About a third of
the reads are timed, and history_read_latency_max is the largest latency
among them.

The monitor is active while the engine reset is released, test_mode is
low and the run has begun its checks. It drops the reads in flight when
the engine reset is asserted, because the copy units and the crossbar
drop them too. It samples the ports in the second half of each core cycle
and fails the run on each of the cases listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Condition
   * - late read
     - a read returns more than ``HR_LATENCY`` cycles after its request
   * - early read
     - a timed read returns fewer than ``HR_LATENCY`` cycles after its
       request
   * - lost read
     - a read has not returned 16 cycles after its request, or is older
       than ``HR_LATENCY`` cycles at the end of the run
   * - return with no read due
     - hr_data changes to a word other than the one that the unit's
       oldest outstanding read must return
   * - unbound read
     - hr_valid is high while the unit has no slot bound
   * - requirement
     - ``HR_LATENCY`` + 1 exceeds 5

Each run ends with the two lines shown below (those of workload), and
``make bench-gating`` prints them under each run's verdict::

  FIGURE history_read_latency_max 3
  FIGURE history_reads 37649

``make bench-latency-bad`` applies ``tests/cases/latency_bad.patch``, which
adds a register to the crossbar's read return, runs workload and passes
only when the monitor reports a late read and the run ends with BENCH
FAIL. Its first report and figures are::

  ERROR history latency monitor: copy unit 0 read of slot 7 word 1 returned 4 cycles after its request, limit 3, at 6623.8 ns
  FIGURE history_read_latency_max 4
  FIGURE history_reads 103

The early, lost and unrequested cases were each seen to fail once in the
workload run, on a copy of the crossbar changed by hand. These cases are
not in CI. The changes and the first report of each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change to ``lzs_xbar``
     - First report
   * - hr_data taken straight from the slot read register, with no client
       read register
     - ``copy unit 0 read of slot 7 word 1 returned 2 cycles after its
       request, limit 3``
   * - hr_data of client 1 never loaded
     - ``copy unit 1 read of slot 6 word 508 (ba42d1c8) not returned
       within 16 cycles``
   * - hr_data also loaded one cycle before the return
     - ``hr_data of copy unit 0 changed to 00000000 with no read of that
       word due``

The unbound read and the requirement check have not been seen to fail.

2 Runs
======

The runs are the twelve ``+test`` arguments of ``design.json`` and the four
gating runs of GATING_RUNS in ``mk/bench.mk``. Sign-off takes at most
twelve runs, so seven of them have further parts, each after a chip reset
of its own and with its own case file (for example
``+test=rst_core,rst_core_map``). The run rst_ingress has three parts and
the others two. Each part also runs alone. Each run and part and what it checks beyond
section 1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Stimulus and checks
   * - workload
     - a warm-up of one 512-byte frame on each of 64 contexts, then 40
       frames of 1,500 decoded bytes at 3:2 compression, every fourth one a
       miss, with ig_clk at 57.6 MHz and eg_ready high. It prints the
       figures of section 3, then checks an idle stretch of 5 us for no
       egress or bus activity.
   * - rst_ingress
     - an ingress soft reset with one byte of a frame taken, which must
       leave no trace, then a second one 120 bytes into a frame of a stream
       of 18 frames. The cut frame leaves with a prefix of its bytes and a
       length error, STATUS bit 0 reads 1 during the reset and 0 after it,
       and the counters match the frames seen.
   * - rst_ingress_taken
     - every byte taken before an ingress reset is decoded: a 1,500-literal
       frame at full rate cut by the reset, and the first 10 bytes of a
       frame behind a 2,040-byte frame that fills the ingress buffer. Then
       eight frames held by eg_ready low and a ninth frame whose first two
       bytes are taken: STATUS bit 0 must stay 0 after the reset is
       written while those bytes wait for a queue entry, and once eg_ready
       rises the ninth frame leaves as its context byte and status 0x03, or
       0x01 when its second byte carries ig_eof.
   * - rst_ingress_edge
     - the third part of rst_ingress, with ig_clk at 57.6 MHz and eg_ready
       high. The ingress reset write is swept in 2 ns steps across four
       ig_clk cycles over 36 literal runs sent at one byte per two ig_clk
       cycles, then written at 12 seeded random times into a stream of
       two-byte frames, each followed by ten idle cycles. Every cut run
       must leave with each whole literal of the bytes taken at the pins
       and status 0x03, and every two-byte frame whose second byte was
       taken must leave with status 0x01. The run counts the resets in
       which a byte was taken at the last edge with ig_ready high, and those
       in which it was a frame's second byte, and fails if either count is
       zero. It fails on the RTL before commit 122e908, which lost the byte
       taken at that edge.
   * - rst_core
     - a core soft reset while a frame is 120 bytes into egress. No frame
       starts on egress and the history bus is idle during the reset.
       Frames in flight may be dropped or cut but never changed. The first
       reads after the reset give FRAMES_IN of at most 1 and FRAMES_OUT and
       ERRORS of 0, and the counters then match the frames that arrived
       after the reset. Two core resets on the idle chip follow, with one
       17-byte frame (context 242, clear flag) between them. The first
       STATUS read after each release must read 0x0008 (idle, no domain in
       reset) and FRAMES_IN 0.
   * - rst_core_map
     - context 100 is spilled with 11 22 33 44, a core reset follows, and
       a frame of context 100 copying 4 bytes from offset 4 must fill the
       image and decode 11 22 33 44 with status 0x00.
   * - rst_egress
     - an egress soft reset while a frame is 120 bytes into egress.
       eg_valid stays low during the reset, the cut frame does not leave
       whole, the next frame starts within 1.5 us of the release, and the
       counters match.
   * - rst_egress_unsent
     - egress resets while the oldest frame's context byte waits in the
       port behind a held status byte, while it is at the pins, and at
       each of 0 to 11 core cycles after a frame's second ingress byte. A
       frame whose context byte never reached the pins must leave whole
       after the reset, and one whose context byte did must be dropped.
   * - rst_chip
     - rst_n low for 300 ns while a frame is on egress, an ID read 2 ns
       after rst_n rises, SCRATCH at its reset value and written, a SCRATCH
       write cut by rst_n at bit 20 that must be ignored, and a 40 ns rst_n
       between two edges of an ig_clk slowed to 800 ns, with one frame on
       each side of it.
   * - pages_reset
     - the second part of rst_chip. 85 frames of up to 2,048 bytes over 12
       contexts, lengths of 125 to 127 modulo 128 among them, run with
       eg_ready stalls as in pages, and rst_n pulsed five times in the
       traffic. Frames presented before a pulse and not yet delivered are
       lost, the frame open on egress is judged by the bytes that left, and
       every frame sent after a pulse must leave with its own bytes.
   * - errors
     - every ingress and decode error of interface section 10: an oversized
       frame, frames without ig_eof, an 11-bit offset of 0, offsets beyond
       the valid count on a short, a fresh and a cleared history, payloads
       without an end marker and ending inside each kind of token, two of
       them among the extension nibbles of a long length code (after one
       and after two 1111 nibbles, which the model decodes as 8 + 15n
       bytes and then the error), frames
       of more than 2,048 bytes by a copy and by a literal, a 2,048-byte
       frame followed by copies of offset 100 and 2,046, empty and one-byte
       frames, and bytes outside a frame. eg_ready is high 80% of the time.
   * - ordering
     - window loads over six contexts (offsets 1 to 15 at the start of 30
       frames), an old slot kept by a hit that waits for a unit, reference
       counts with egress held, a short and a full history across eviction,
       and a miss followed by long hits with egress held.
   * - fill_read
     - context 100 is spilled with 11 22 33 44 and filled again for a frame
       of two copies, which must decode 33 44 11 22, so the last word of
       the fill must be driven in its read data cycle.
   * - testmode
     - 600 cycles of shift and capture at 25 MHz with every input moving at
       random and a reset pulse, during which hs_ce_n, hs_we_n and hs_oe_n
       stay high and hs_data is never driven (probed with a pull-up and a
       driven 0). After a reset in functional mode six frames decode.
   * - rate
     - one copy unit alone on a 1,810-byte literal run. Its ingress words
       must be released within 1,990 core cycles and its decoded bytes must
       leave egress within 2 x 1,811 + 40 core cycles. Four 400-byte literal
       frames then run over the three units. Last come eight literal frames
       of 200 to 249 bytes on one context of an idle chip, in turn with a
       window load and with the reset flag. On average the reset frames'
       first byte must leave at least 4.5 core cycles sooner after their
       last ingress byte, because they skip the window load.
   * - regs
     - the reset values of ID, CTRL, STATUS, IRQ_STATUS and IRQ_ENABLE,
       SCRATCH patterns, writes to R registers and unnamed
       bits, unmapped addresses, transfers of 31 and 40 bits, the counters
       after five frames (5 in, 5 out, 3 misses, 2 errors), IRQ_STATUS with
       irq, its write-1-to-clear, and the sensor: one conversion with its
       exact result (0x8155), later results with the enable set, and the
       last result kept after the enable is cleared.
   * - wake
     - the second part of regs. A frame with a decode error sets IRQ_STATUS
       bit 0, and three frames of 2,048 bytes then keep all three copy
       units busy at once. irq is raised and cleared through IRQ_ENABLE by
       eight writes on the idle chip and eight while a frame is held at the
       egress pins, each set at four phases a quarter of an eg_clk period
       apart. At each phase irq must change exactly one clk_core cycle
       later after the 32nd spi_sck edge on the idle chip, whose core
       clocks have stopped, than on the running one (interface section
       7.2).
   * - mix
     - 70 frames over 16 contexts with random sizes from 0 to 2,048 bytes,
       random token mixes, clear flags and ingress gaps, with eg_ready high
       50% of the time.
   * - pages
     - three frames of 1,800 to 2,048 bytes with eg_ready stalls that start
       near the end of each 128-byte reorder page, each frame checked byte
       for byte, then 16 frames whose lengths modulo 128 are 125 to 127
       with the frame queue full and one frame after them, which must all
       leave (a page released twice made egress hang there).
   * - slots
     - the seven directed cases of the model check (`model-checking
       results <model_check.rst>`_), and two frames of one context that
       wait for its fill six queue entries apart.
   * - sleep
     - every gate closes after a frame and stays closed for 2,000 cycles.
       The first frame after that must decode right (DR-22). The chip is
       then woken from each source alone at chosen cycles around the
       control gate's close, each trial opened by a frame: 13 ingress
       frames, 7 SPI reads (STATUS, which must read idle, and SCRATCH), 7
       SCRATCH writes, 5 sensor results, and 3 of each soft reset. An SPI
       transfer is held before its request edge, and a frame's first byte
       is presented in the chosen cycle. Every source must reach the gating
       unit in the first cycle after the close at least once. A fill then
       starts from a closed history gate (DR-27), and rst_n is pulled low in
       the first cycle after a close and on a chip asleep for 500 cycles.
       Egress is checked against the model throughout, and the counters,
       SCRATCH, STATUS, SENSOR and the reset values after each group.
   * - sleep_status
     - a frame's context byte taken in the first cycle after the close,
       then ig_valid low for 10 us, and again on a chip asleep for 600
       cycles. STATUS must read not idle 200 ns after the byte and at the
       end of the stall, and idle once the frame has left egress right
       (DR-23).
   * - sensor_start
     - the sensor's model converting at 1 ns, one clock into a conversion,
       and CTRL bit 3 written in the first transfer after rst_n, then
       IRQ_ENABLE bit 2. irq must not rise before a conversion begun with
       the enable high has ended, and SENSOR must then hold that
       conversion's result. The same follows a rst_n pulse one clock into
       a conversion with the enable set.
   * - workload, +ready_percent=50
     - the workload run with eg_ready high 50% of the time, in the gating
       build only. The reorder buffer fills and the copy units stall with
       history reads in flight. Copy unit 0's op ring is full in 147,997
       core cycles, against 28,898 in workload. Its egress figures do not
       apply.

A thirteenth run, misses, drives MISSES past bit 12 with 4,100 frames
(section 6.1). It takes about 10.5 million core cycles, so it is
registered as a second bench of the same testbench (``[[extra_bench]]`` in
``signoff/sweetgale.toml``), which counts towards coverage and mutants and
is not repeated on the netlists.

3 Copy unit testbench
=====================

``lzs_copy`` has a testbench of its own, ``tests/copy/lzs_copy_tb.sv``,
which drives one unit at its ports. It is the bench of the unit's sign-off
(``bench`` in ``designs/lzs_copy.json``), so its twelve runs give the
unit's coverage, mutants, netlist simulation and power. Sign-off counts
no extra bench at a release, and the chip bench alone caught only 25 of
the unit's 30 mutants, so the unit bench replaced it there. The power of
the first run (tokens, seed 1) keeps the unit busy without back-pressure,
so the chip's power, which counts each copy unit at its own sign-off's
figure, is an upper bound for the copy units. ``make copytb`` runs the
twelve runs. The neighbours of the unit
are behavioural models, listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Model
     - Behaviour
   * - ingress buffer and arbiter
     - grants a waiting ib_req at random with a set percentage, and always
       once it has waited a set number of cycles (2, or 1,000 with
       ``+wait``). A frame can set its own grant percentage, which also
       lifts the wait limit to 1,000. ib_data is valid 3 cycles after the
       ib_grant cycle and random in every other cycle.
   * - history slot
     - reads at the edge after hr_valid with hr_data 3 cycles after the
       hr_valid cycle, and writes 2 edges after hw_valid with the byte
       mask. A read and a write of one word at one edge fail the run and
       return random data.
   * - reorder buffer
     - rb_ready is random with a set percentage, or held high for a frame
       that asks for it
   * - dispatch
     - disp_valid is held until accepted, and every dispatch field is
       random from the cycle after acceptance

The cases are ``tests/cases/copy_*.hex``, written by
``model/make_copy_cases.py`` from the reference model. Each frame of a case
carries its payload words, the slot image it starts from where it needs
one, its dispatch fields, and its expected bytes, decode error,
done_position and done_depth. The cases and their content are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Case
     - Frames
     - Content
   * - tokens
     - 26
     - literal runs, short offsets with each length code, offsets within
       the window, slot offsets in both forms (11-bit offsets below 128
       included), frames at every payload lane with the ingress buffer
       wrapping, and the write position wrapping past 2,047
   * - errors
     - 73
     - an 11-bit offset of 0, offsets past the valid count at the token and
       after some bytes, more than 2,048 decoded bytes, payloads ending
       inside a long length code after one and two 1111 nibbles and inside
       every other token, a decode that ends well before the payload, and
       an end marker right after the 2,048th byte (no error)
   * - near
     - 12
     - offsets of 16 to 24 between short literal runs, so that slot reads
       come a few words behind the emitter
   * - full
     - 17
     - reads of a full history at its far edge, just ahead of the write
       position, 2,048-byte frames, and six frames of offset 2047 copies
       between literals at a 10% grant (section 6.2)
   * - window
     - 37
     - offsets 1 to 15 at bytes 0 to 15 right after a frame of another
       context, and window loads across the slot's wrap and from shallow
       histories
   * - resets
     - 18
     - a clear flag with a stale disp_depth, rst_n between frames with the
       dispatch in the first cycle after it, and rst_n during four frames
   * - mix
     - 40
     - random sizes from 1 to 2,048 bytes, clear flags, payload lanes,
       cut payloads, write positions and valid counts
   * - bad
     - 26
     - tokens with one expected byte changed, for ``make copytb-bad``

The twelve runs are listed below with their grant and ready percentages
and the grant wait limit in cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Case
     - Seed
     - Grant (%)
     - Ready (%)
     - Wait
   * - tokens
     - 1
     - 100
     - 100
     - 2
   * - tokens
     - 2
     - 30
     - 40
     - 2
   * - errors
     - 3
     - 100
     - 100
     - 2
   * - errors
     - 4
     - 10
     - 100
     - 1,000
   * - near
     - 5
     - 100
     - 50
     - 2
   * - full
     - 6
     - 100
     - 100
     - 2
   * - full
     - 7
     - 70
     - 60
     - 2
   * - window
     - 8
     - 60
     - 60
     - 2
   * - resets
     - 9
     - 100
     - 100
     - 2
   * - resets
     - 10
     - 5
     - 50
     - 1,000
   * - mix
     - 11
     - 60
     - 70
     - 2
   * - mix
     - 12
     - 20
     - 20
     - 1,000

The checks below are made in every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Check
   * - reorder stream
     - every decoded byte against the model, then exactly one end beat
       with rb_data 0 and rb_error equal to the expected decode error
   * - history writes
     - every written byte against the model at its slot position, no
       write outside the frame, and every decoded byte written before
       done_valid
   * - completion
     - done_valid only after the end beat is accepted, with the expected
       done_error, done_position and done_depth
   * - slot access
     - no read and write of one slot word at one edge
   * - window load
     - a frame with disp_reset or a disp_depth of 0 reads only slot words
       that hold bytes it has written itself
   * - port rules
     - every rule of the table in specification section 5

All twelve runs pass. The bench is shown to fail by ``make copytb-bad``,
which runs the case ``copy_bad.hex`` and passes only when the bench reports
the changed byte and ends with BENCH FAIL.

4 Measured figures
==================

The workload run gives the figures listed below, from ``signoff run
signoff/sweetgale.toml --only lock,design,bench`` on commit 6a0f7af. The
copy unit's full sign-off on commit f89f433 repeats the twelve runs with
the same figures (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Measured
     - Result
   * - egress_busy_pct
     - at least 90
     - 98.21
     - met
   * - miss_pct
     - at least 25
     - 25.00
     - met
   * - miss_bus_cycles
     - at least 4,096
     - 4,096
     - met

The rate run gives the figures listed below, in core cycles, from the same
full sign-off of the copy unit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bound of the run
     - Measured
     - Result
   * - rate_release_cycles
     - at most 1,990
     - 1,865.1
     - met
   * - rate_egress_cycles
     - at most 3,662
     - 3,620
     - met
   * - rate_window_load_cycles
     - at least 4.5
     - 13.2
     - met

rate_window_load_cycles is the mean delay of the first byte of a frame that
loads the window, less that of a reset frame.

4.1 Idle power by part
----------------------

``make own-power`` reads the load and idle windows of the workload run on the
final netlists and SPEF at the typical corner. It holds the idle
standard-cell power to 15% of full load, and it also splits both figures by
part so that each part can be set against the idle budget of the
specification, section 11. The parts are given for information only, and the
check passes or fails on the total alone.

The parts come from the netlist, not from instance names. Every clock of the
functional SDC is traced from its source pins through wires, pads, buffers,
inverters, delay cells and the data inputs of clock multiplexers. The first
clock gate on a path opens a part that holds every cell below it: clock
buffers, synthesis gates, registers and SRAM clock chains. That part is
named after the gate, except that gates with names given by synthesis are
pooled as the clock's synthesis gates. Ungated cells of a clock are split
into the trunk (buffers on the way to a gate or to a generated clock), the
ungated tree and the ungated registers. A generated clock's source part
holds the cell that drives it, the divider register behind that cell and
the buffers that clock nothing but that register. An antenna diode goes with
the driver of its net, every other cell is data logic, and the leakage of
all cells is a line of its own, so the other lines are internal and
switching power. The share of a part is its idle power over the full-load
total.

The parts add up to the budget lines of section 11 as listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Parts of the check
     - Budget line
   * - clk_core trunk, clk_core ungated tree
     - clk_core trunk and the always-on tree
   * - clk_core and clk_bus ungated registers
     - always-on registers
   * - ig_clk trunk, ungated tree and ungated registers
     - ig_clk trunk and its ungated registers
   * - clk_bus source, trunk and ungated tree, clk_bus_pin source and
       ungated tree
     - bus divider and the forwarded clocks
   * - every spi_sck, spi_cs and clk_sens part, leakage
     - spi_sck and clk_sens trees, leakage
   * - the parts of the root gates, synthesis gates and data logic
     - margin

The breakdown fails when a clock reaches no register, macro clock pin or
clocked port, when an output clock (hs_clk, eg_clk) is reached from no
other clock, or when a cell lies on two trees. ``make own-power-bad`` takes
the clk_sens source pin off its net (``tests/cases/own_power_bad.tcl``) and
must see the breakdown fail, besides the swapped windows and the misread
time stamp.

Note that spi_sck and spi_cs_n do not toggle in either window, and sta then
takes their activity from the SDC clocks (10 MHz and 57.6 MHz). Their trees
therefore show the same power, about 0.10 mW, in both windows.

4.2 History read latency
------------------------

``make bench-gating`` on commit b328d9c (the RTL and testbench of release
1.4) gives the history read figures listed below, from the monitor of
section 1.2. Every timed read of every run returned 3 core cycles after
its request, which is 4 cycles from the copy unit's issue to its capture
against the 5 that the requirements allow.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - history_reads
     - Timed reads
     - history_read_latency_max
   * - workload
     - 37,649
     - 13,183
     - 3
   * - workload, +ready_percent=50
     - 37,649
     - 13,183
     - 3
   * - rst_chip,pages_reset
     - 24,228
     - 7,956
     - 3
   * - mix,pages
     - 18,200
     - 5,239
     - 3
   * - ordering,fill_read
     - 15,249
     - 5,293
     - 3
   * - slots
     - 6,583
     - 1,857
     - 3
   * - errors
     - 6,215
     - 1,615
     - 3
   * - rst_egress,rst_egress_unsent
     - 3,986
     - 1,345
     - 3
   * - rst_ingress,rst_ingress_taken,rst_ingress_edge
     - 3,601
     - 1,162
     - 3
   * - rst_core,rst_core_map
     - 3,014
     - 1,061
     - 3
   * - sleep
     - 2,558
     - 825
     - 3
   * - testmode
     - 785
     - 276
     - 3
   * - regs,wake
     - 421
     - 138
     - 3
   * - sleep_status
     - 365
     - 123
     - 3
   * - rate
     - 188
     - 62
     - 3
   * - sensor_start
     - 0
     - 0
     - 0
   * - all runs
     - 160,691
     - 53,318
     - 3

sensor_start decodes no frame, so it reads no history and prints 0. The
two workload runs issue the same reads, because the reads follow the
case and not the egress timing. Back-pressure changes only when they are
issued.

5 Coverage
==========

The code coverage of the testbench runs is listed below. The chip figures
come from ``signoff run signoff/sweetgale.toml --only
lock,design,bench,coverage,mutants`` on the RTL and bench of the mended
RTL with the wake part (section 6.1), and
the copy unit's from its full sign-off with the unit bench alone, which
reaches the same lines and branches as the unit bench and chip bench
together did.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure
     - Chip
     - ``lzs_copy``
   * - lines
     - 99.18% (1,811 of 1,826)
     - 98.71% (305 of 309)
   * - branches
     - 98.23% (775 of 789)
     - 98.82% (168 of 170)

The bar is 90% for each.

6 Mutants
=========

The mutant check changes one line of the RTL at a time and runs the
testbench on each mutant. The bar is 26 of 30 for all mutants and 14 of 20
for the control logic.

6.1 Chip
--------

The release run (``make signoff`` on commit 0c07331, sign-off configuration
``signoff/sweetgale.toml``) gives the result listed below. Beside the
twelve runs the check uses the misses run, a second bench of the same
testbench (``[[extra_bench]]`` with ``+test=misses``). A second bench does
not count at a release, so the report also gives the share that the twelve
runs catch alone. Two more control mutants (``lzs_copy.sv:129`` and
``lzs_ibread.sv:107``) were proved equivalent and replaced, so the csv
holds 22 control rows for the 20 counted.

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 14 18

   * - Set
     - Caught
     - Twelve runs alone
     - Bar
     - Result
   * - all mutants
     - 26 of 30
     - 25 of 30 (83.3%)
     - 26
     - passes
   * - control logic
     - 17 of 20
     - 17 of 20 (85.0%)
     - 14
     - passes

Only the misses run caught the mutant that holds bit 12 of MISSES at 0
(``lzs_regs.sv:153``), so at a release the twelve runs alone would have
missed the bar for all mutants by one. The survivors of that run, and what
sees each of them now, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Line
     - Mutation
     - Outcome
   * - ``lzs_ibread.sv:87``
     - round-robin pointer of the ingress buffer read port cleared after a
       cycle without requests
     - survives. Only the grant order changes and no output pin changes.
   * - ``lzs_root.sv:72``
     - enable of the spill gate held at 1
     - caught by regs,wake. Held only at the gate's pin it changes power
       alone, and the gate monitor catches it in every run of ``make
       bench-gating``.
   * - ``lzs_sram_2p.sv:38``
     - bit 16 of the write mask of reorder bank 2 held at 1
     - survives. It writes only bytes past the end of a frame, which are
       never read.
   * - ``lzs_ingress.sv:409``
     - ingress release follower (rel_word_follow) without reset
     - caught by rst_core, which now resets the core on an idle chip
   * - ``lzs_root.sv:107`` (control)
     - copy term of the control gate's work flag held at 1
     - caught by regs,wake. The sleep and sleep_status runs of ``make
       bench-gating`` catch it too.
   * - ``lzs_sched.sv:889`` (control)
     - spill gate hold counter never reaches 0
     - as ``lzs_root.sv:107``
   * - ``lzs_sched.sv:879`` (control)
     - copy gate hold counters never reach 0
     - as ``lzs_root.sv:107``

Each survivor was applied by hand to a copy of the RTL outside the
repository and run there.

The release follower steps one word per control clock edge toward the
scheduler's release pointer and carries it into the ingress domain as a
Gray count. Without its reset it keeps its count through a core reset,
which clears the release pointer, and then steps on through 1,023 to 0,
which takes up to 1,024 core cycles. Until it arrives the release flag
holds STATUS bit 3 low on an idle chip. The mid-traffic core reset of
rst_core lasts about 9 us, and the follower, which keeps stepping during
the reset, arrived before the release, so the run passed. The run now ends
with two core resets on the idle chip. Between them only one frame of 5
ingress words is decoded, so the second reset finds the follower 5 words
above zero. That reset lasts about 7 us, the follower is still short of
zero at the release, and the first STATUS read after it must show the chip
idle. On the changed RTL it fails with::

  ERROR STATUS right after the core reset after one short frame: register 02 reads 0000, expected 0008 under mask 000f, at 211068.1 ns

The gate survivors keep a root clock running. The registers behind a
gate hold their values while their unit is idle, so a gate held open only
at its pin changes power alone. Held as the sign-off tool holds it, the
spill enable also keeps the control gate open, as the three control
survivors do (``lzs_sched.sv:889`` from the first miss on), so a chip that
would be asleep acts on a wake source one clk_core cycle sooner than
interface section 7.2 gives. The wake part of regs measures that cycle.
After frames that leave every copy unit, the spill engine and the
scheduler idle, it raises and clears irq by writing IRQ_ENABLE eight times
on the idle chip and eight times with a frame held at the egress pins,
which keeps the core clocks running, each set from four phases a quarter
of an eg_clk period apart. At each phase irq must change exactly one
clk_core cycle (8.68 ns) later on the idle chip (36.64 against 27.96 ns,
and 40.98 against 32.30 ns). Each of the four survivors answers as fast as
the running chip (27.96 against 27.96 ns) and fails it. The gating build
watches the gating unit itself, and ``make bench-gating`` on each changed
RTL gives the result listed below. Before the gate monitor checked edges against the enables, all
sixteen runs passed with the spill gate held open.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Line
     - Runs that fail
     - First report
   * - ``lzs_root.sv:72``
     - all sixteen
     - ``ERROR gate monitor: spill clock ran at an edge with its enable at
       0, at 322.2 ns`` (sleep)
   * - ``lzs_root.sv:107``
     - sleep, sleep_status
     - ``ERROR a gate still open 20000 ns after the first frame, at
       25607.0 ns`` (sleep). sleep_status ends on its watchdog.
   * - ``lzs_sched.sv:887``
     - sleep, sleep_status
     - as ``lzs_root.sv:107``
   * - ``lzs_sched.sv:877``
     - sleep, sleep_status
     - as ``lzs_root.sv:107``

For ``lzs_ibread.sv:87`` and ``lzs_sram_2p.sv:38`` a copy of the
testbench that prints every change of an output pin, eg_clk and hs_clk
aside, ran the twelve runs on the unchanged RTL and on each mutant. The
logs matched line for line, times included. The arbiter mutant does act
inside the chip. Against the unchanged RTL, 65 changes of ib_grant differ
in mix and 416 in workload, and rb_valid moves by a cycle twice in mix,
but as in the unchanged design a waiting unit waits for at most the two
others, and no byte leaves egress at another time. The interface
specification fixes no decode latency, so no check at the pins can tell
the orders apart. The
mask mutant writes bit 16 only in the partial last word of a frame whose
lane 2 is masked off, that is past the frame's last byte, and egress never
reads past a frame's length.

The run made for this record, ``signoff run signoff/sweetgale.toml --only
mutants -j 2`` on commit 9a89841, whose RTL is that of 0c07331, draws the
same mutants and gives the result listed below. It took 1,353 s, because
every mutant that passes the twelve runs also runs the misses run to its
end.

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 14 18

   * - Set
     - Caught
     - Twelve runs alone
     - Bar
     - Result
   * - all mutants
     - 27 of 30
     - 26 of 30 (86.7%)
     - 26
     - passes
   * - control logic
     - 17 of 20
     - 17 of 20 (85.0%)
     - 14
     - passes

rst_core catches ``lzs_ingress.sv:409`` with the report shown above, so the
twelve runs alone now meet the bar for all mutants. The six other
survivors of the release run survived that run again.

``signoff run signoff/sweetgale.toml --only
lock,design,bench,coverage,mutants -j 4`` on the mended RTL with the wake
part draws the same mutants and gives the result listed below. Only
``lzs_ibread.sv:87`` and ``lzs_sram_2p.sv:38`` survive, which no check at
the pins can see.

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 14 18

   * - Set
     - Caught
     - Twelve runs alone
     - Bar
     - Result
   * - all mutants
     - 28 of 30
     - 27 of 30 (90.0%)
     - 26
     - passes
   * - control logic
     - 20 of 20
     - 20 of 20 (100.0%)
     - 14
     - passes

The misses run applies a core reset and sends 4,100 frames. Each frame
holds a header with the clear flag and an end marker alone, the contexts
run through 0 to 255 in turn, and ig_clk runs at 2.5 MHz. Every frame
misses, the ninth and every later one spills the context of the frame
eight before it, and no frame fills. MISSES must read 0x0FFF after 4,095
frames and 0x1004 after 4,100, when FRAMES_IN and FRAMES_OUT read 0x1004
and ERRORS 0. The mutant that holds bit 12 of MISSES at 0
(``lzs_regs.sv:153``) fails it with the lost carry::

  ERROR MISSES after 4,100 misses: register 07 reads 0004, expected 1004 under mask ffff, at 91491511.4 ns

No legal traffic reaches 4,096 misses cheaply. Only rst_n and a core reset
empty the slots, and both clear MISSES, so every miss after the first eight
spills a slot for 1,024 bus cycles (2,048 core cycles). A frame with the
clear flag skips the fill and clears its slot in 512 core cycles instead,
which is the cheapest outcome of a miss. The 4,100 misses take 10,539,678
core cycles, 2,571 per miss, or 91.5 ms of simulated time, and the run
took 119 to 146 s of wall time in the mutant check at ``-j 2``. That is
too long for the twelve runs, which gate-level simulation repeats from four
starts on two netlists, so the run stands in a bench of its own, which
counts for coverage and mutants only. The run slows ig_clk to 2.5 MHz for the misses, and the SRAM
model skips its read data delay in cycles without read data. Together they
save about 29% of the simulation's instructions.

The figures are from the RTL with the idle clock enables of the scheduler,
crossbar and register file. The victim search of the unchanged design never
fails. A miss is taken only while no spill or fill runs, and with a queue
of 8 and 8 slots at most seven slots are then held by other queued frames,
so an idle slot always exists.

``signoff run signoff/sweetgale.toml --release`` on commit 4fa0277 (run
release-1.1), which counts the twelve runs alone, caught 26 of 30 (86.7%,
bar 85%) and 17 of 20 in control logic, with the same survivors as the
mutant check above, ``lzs_regs.sv:153`` added. The release bars of run
release-1.2 (commit 41a30f4) gave the same counts at sweetgale and at
sweetgale_eco1, whose RTL and bench are release 1.1's. The release bars of
run release-1.3 (commit bfc284c), on the RTL of 51caa05 with the parts
wake and pages_reset, caught 27 of 30 (90%) and 20 of 20 in control logic
at both configurations. The survivors are ``lzs_regs.sv:153``,
``lzs_ibread.sv:87`` and ``lzs_sram_2p.sv:38``. The release bars of run
release-1.4 (commit 6f52608), on the RTL of 122e908 with the part
rst_ingress_edge, caught the same 27 of 30 and 20 of 20 at both
configurations, with the same three survivors.

6.2 Copy unit
-------------

``signoff run signoff/lzs_copy.toml`` runs the unit bench on each of the
copy unit's mutants. The result is listed below, with what the chip bench
alone caught when it was the unit's bench (``signoff run --release`` on
release 1.0, which left the unit bench out).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Set
     - Caught
     - Chip bench alone
     - Bar
     - Result
   * - all mutants
     - 30 of 30
     - 25 of 30
     - 26
     - passes
   * - control logic
     - 20 of 20
     - 18 of 20
     - 14
     - passes

No mutant survives. The same-word guard of the issue stage
(``lzs_copy.sv:539``, issue_clash) was the last survivor, with its read term
stuck at 0, and is now caught by both runs of the full case.

A read can meet a write only on a copy with an offset of 2046 or 2047. At
most 7 ops wait between the emitter and the issue register, so any other
slot offset reads a byte at least 8 places behind the emitter's last write,
two words or more away. A copy at the far edge instead reads the old byte
just ahead of the write position. It shares a word with the last write only
when the emitter has caught up with the issue register, which takes a
decoder stall of about six cycles. With the chip's arbiter, which grants
within about two cycles, such a stall may not occur, but the unit's ports
allow any grant delay.

The last six frames of the full case therefore run at a 10% grant with the
wait limit lifted, and hold copies of two bytes at offset 2047 between one
to three literals. The decoder runs dry between tokens, and the copy's read falls
on the word whose write hw_valid has just posted. The result on both runs
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Unit as written
     - Guard removed
   * - full, seed 6
     - BENCH PASS
     - BENCH FAIL
   * - full, seed 7
     - BENCH PASS
     - BENCH FAIL
   * - the other ten runs
     - BENCH PASS
     - BENCH PASS

Without the guard a read and the write meet at one slot edge, which the
slot access check reports, and the random word that the slot model returns
then shows as wrong bytes on the reorder stream and in the history writes.
With the guard the read is held, and the nearest a slot read comes to the
last write of its word is 2 cycles (hw_valid to hr_valid) in the two full
runs and 6 cycles in the other ten.

7 Four-state reset check
========================

``make xcheck`` (``scripts/xcheck_reset.py`` with ``tb/xcheck_tb.sv``)
simulates the chip in Icarus with the kit's cell, pad and SRAM models and
the sensor's model. Every input is unknown until 1 ns and rst_n is low
until 1 us. Nine frames with the clear flag follow, one more context than
there are slots, so that a spill drives the history bus. The ingress, core
and egress soft resets come last. Every output is sampled each nanosecond
from 200 ns. The control outputs (irq, ig_ready, eg_clk, eg_valid, eg_sof,
eg_eof, hs_clk, hs_ce_n, hs_we_n, hs_oe_n and spi_miso) must never be
unknown, eg_data must be known while eg_valid is high and hs_addr while
hs_ce_n is low, and hs_data must be undriven while hs_we_n is high.

The check passes. It found eg_sof and eg_eof unknown after reset until the
first frame, because ``lzs_egress`` loaded its output beat from the reorder
buffer's idle registers. ``lzs_egress`` now loads only a real beat.
``make xcheck-bad`` applies ``tests/cases/xcheck_noreset.patch``, which
leaves the ingress byte pointer without reset, and passes only when the
check reports ig_ready unknown.

8 Netlist simulation and random starts
======================================

The copy unit's full sign-off runs the twelve chip runs on the synthesized
and on the final netlist of ``lzs_copy``, each from random register values
(three seeds) and from all ones. Every run passes on both netlists except
regs from seeds 1 and 2, where SENSOR reads 8156 instead of 8155. In both,
the sensor's model begins a conversion before the controller's reset has
taken effect. That conversion uses up the model's first result, so the one
conversion that regs asks for returns 0x156. From seed 1 the enable starts
at a random 1 and the model sees it at a rising sensor clock at time 0,
before rst_n falls. From seed 2 rst_sens_n starts at 0 and never falls (see
below), so the enable and the result toggle keep their random 1 until the
first falling clk_sens edge at 777 ns. The model starts a conversion at
499 ns, and ``lzs_regs``, out of reset from 221 ns, takes the toggle's fall
at 777 ns as a result. This run therefore also reads IRQ_STATUS bit 2 set
after rst_n and the SENSOR valid bit set before any conversion.

Two changes remove both starts. ``lzs_sensor_ctl`` holds its enable low
after reset for longer than a conversion and takes a done only while that
enable is high (interface section 9), so a conversion that the sensor was
running at reset never reaches SENSOR. Its registers are also cleared at
once by rst_n and held by rst_sens_n until its synchronized release, so
they no longer wait for the first falling clk_sens edge, which removes the
start from seed 2. The start from seed 1 came from the sensor's model,
which took the simulator's first evaluation of its clock at time 0 as a
rising edge. That is not an edge of the sensor's clock, and the model now
starts no conversion on it. With both changes, regs passes from seeds 1, 2
and 3 with the final netlist of ``lzs_copy`` of run chip-final-4 (Verilator
with the sign-off's random start, rebuilt by hand from the sign-off's own
commands). The misses run is not simulated on a netlist.

In RTL simulation from random values, a reset derived through a register
can start at 0 and then never fall. This applies to the outputs of the
reset synchronizers and to the SPI arming flip-flop. A register on a clock
that is stopped during reset then never sees its reset and keeps its
random value after release. The flip-flops of the silicon reset on the
level, so this is a limit of the simulation and not a fault of the design.
The chip bench therefore pulses spi_cs_n at 1 ns, which arms and then
resets the SPI shift logic, and lets rst_n fall at 5 ns.

9 Known weaknesses
==================

The testbenches have the weaknesses listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Subject
     - Weakness
   * - reference counts (DR-4)
     - at the full size an idle slot is always the least recently used
       one, with a queue of 8 and 8 slots, so the counts never change the
       victim. A mutant that drops them would survive.
   * - window load (DR-3)
     - which unit decodes a frame is not visible at the pins, so the chip
       bench relies on interleaving. The unit bench forces the case.
   * - literal rate of several units
     - the rate of one unit alone is measured. The rate of several units
       on literal runs at once is not. With three units the port does not
       limit them (DR-13).
   * - counters
     - no counter is driven to wrap. MISSES, FRAMES_IN and FRAMES_OUT
       reach 4,100 in the misses run, so bits 13 to 15 are never set.
   * - sensor model
     - the model numbers every conversion, and regs expects exactly 0x8155
       from the first one that it asks for. A conversion that the model
       began before reset would still move that number, although the
       controller ignores it.
   * - sensor after reset
     - a conversion of the model takes 4 clk_sens cycles (2.2 us), less
       than one SPI write (3.3 us), so no start-up lets a stray done meet
       CTRL bit 3 or the sensor's enable. sensor_start therefore also
       passes with the controller before its enable hold-off.
   * - wake trials
     - the trials of sleep are placed by the hold-off count, so which cycle
       a source reaches depends on the latency of its crossing. The run
       prints how many trials of each source woke the chip before the
       close, in the first and second cycle after it, and later.
   * - gating runs outside sign-off
     - the gating runs and the monitor read names inside the design, so
       they run on RTL only (``make bench-gating``). They are not simulated
       on a netlist and do not count for coverage or mutants.
   * - history read latency
     - the monitor runs on RTL with zero-delay models of the SRAMs and
       clock gates, not on a netlist, so it shows the cycle count of the
       pipeline and not that the buses meet their clock. Two thirds of the
       reads repeat the word on hr_data and are not timed. The spill/fill
       engine's reads, which share the crossbar, are not watched. The
       expected word comes from the kit SRAM model's array, so a change of
       that model's names breaks the gating build.
   * - four-state check
     - it checks the chip's outputs only. Decoded bytes and spilled slot
       words are not checked for unknown values.
   * - scoreboard after a lost frame
     - egress frames are matched in order, and a mismatch moves the
       expected frame on, so one lost frame makes every later frame
       mismatch. Only the first error names the cause, and the run stops
       at 20 errors with the rest of its checks unreached.
   * - cut frame messages
     - the error for a frame cut by a reset gives the bytes received,
       context byte and status included, beside the literals expected, so
       a frame one literal short reads 101 bytes against 100 literals.

10 What was run
===============

For release 1.4 (commit 6f52608) the release-bar sign-off of the chip ran
the twelve runs on the RTL, on the synthesis netlist and on the final
netlist, each netlist from three random starts and from all ones, with
coverage and the mutant check, and every run passed with the figures of
sections 5 and 6.1. The misses run, a second bench, does not count at a
release and was not run. The copy unit's release-bar sign-off on the same
commit ran its unit bench the same way. ``make bench-gating`` passed on
b328d9c, whose RTL and testbench are release 1.4's (section 4.2). ``make
copytb-bad``, ``make xcheck`` and ``make xcheck-bad`` and the gating bad
cases run in CI. The part rst_ingress_edge was run on the RTL before
122e908 and failed as section 2 states. The Murphi models (``make model``)
were not run again for release 1.4.

CI (``mk/ci.mk``) runs on every landing the checks listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Checks
   * - chip
     - sign-off lock, design, bench, coverage and mutants. The gating
       build with both monitors (``make bench-gating``) and its bad cases
       (``make bench-gating-bad``, ``make bench-gating-open-bad``,
       ``make bench-latency-bad``). Synthesis,
       floorplan and grid, then ``signoff run --early`` on the grid
       database and ``scripts/check_floorplan.py``.
   * - ``lzs_copy``
     - sign-off lock, design, bench and mutants, and ``make copytb-bad``.
       Placement, then ``signoff run --early`` on the placed database.
   * - reset
     - ``make xcheck`` and ``make xcheck-bad``
