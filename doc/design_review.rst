===============================
sweetgale-lzs design review
===============================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault that could be shown with a failing case was fixed in
the plan, which the `specification <spec.rst>`_ now holds. DR-14 was found
while the plan was revised, and DR-15 to DR-18 in a second reading of the
revised plan. DR-19 to DR-21 are counterexamples of the model check of the
slot protocol (`model-checking results <model_check.rst>`_). A later change
to the architecture is reviewed in the same way and adds its rows here.

The failing cases were worked with four copy units, the value of the plan.
``COPY_UNITS`` is now 3 (specification section 2). The fixes of DR-1 and
DR-4 do not depend on the unit count, and DR-13 no longer applies at three
units.

The faults are listed below with the fix or the reason for none, and what
covers each one: a run of the chip testbench (named by its ``+test``
argument, see the `verification record <verification.rst>`_), a case of the
copy unit's testbench, a model run, a script of the project, or a flow
stage.
A row that names no run is not covered by a test.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A missed frame waits about 4,100 cycles for its fill. Younger hits
       complete in the ingress buffer first, take all four copy units, use
       up the 32 pages beside the oldest frame's reserve and stall on the
       reorder buffer. When the fill ends no unit is free for the missed
       frame, and egress waits for it forever.
     - high
     - One copy unit always stays free for the oldest frame not yet
       dispatched, and the oldest undelivered frame holds its page reserve
       from its header event.
     - model run no_kept_unit (must fail), ``slots`` (miss before long
       hits), ``ordering`` (a miss followed by long hits, egress held)
   * - DR-2
     - A frame that decodes to 2,048 incompressible bytes is 2,308 bytes on
       ingress. It never completes in the 2 KB ingress buffer, only complete
       frames are dispatched, and the chip stops. A frame cut off by a new
       ig_sof never ends either.
     - high
     - Frames are at most 2,040 bytes with the header. A longer frame is cut
       there, and a frame cut by ig_sof or by an ingress reset is closed,
       both with a length error. Decoding ends with a decode error after
       2,048 bytes.
     - ``errors`` (oversized frame, frames without ig_eof, frames that
       decode past 2,048 bytes), ``rst_ingress`` (frame cut by the reset)
   * - DR-3
     - The next frame of context 5 goes to a unit whose local window still
       holds the tail of context 7. A copy of offset 1 as its first byte
       sends a byte of context 7 and writes it into context 5's history.
     - high
     - At dispatch the window is loaded with the bytes before the slot's
       write position. A frame with the clear flag starts with an empty
       window.
     - ``ordering`` (offsets 1 to 15 at the start of 30 frames over six
       contexts), ``slots`` (same context back to back), copy unit cases
       window (offsets 1 to 15 at the first bytes right after a frame of
       another context, loads across the slot's wrap and from shallow
       histories) and resets (clear flag with a stale disp_depth), and
       ``rate`` (a reset frame's first byte 13.2 core cycles sooner, so the
       load is skipped)
   * - DR-4
     - Nine short frames are looked up while four units are busy. One hits
       slot 5 and waits for a unit. A later frame misses, finds slot 5 the
       least recently used idle slot and has it refilled with its own
       context, so the waiting frame decodes against the wrong history.
     - high
     - Each slot has a reference count from lookup to the end of decode.
       Lookups run in arrival order, a miss takes only a slot with a count
       of zero, and otherwise lookup waits.
     - model run no_ref_count (must fail). ``ordering`` and ``slots`` check
       the spilled context of every miss, but at the full size an idle slot
       is always the least recently used one, so no run needs the count.
   * - DR-5
     - rst_n rises while spi_sck is stopped. The first two spi_sck edges of
       the next transfer only clock a reset synchronizer, so the command is
       shifted by two bits and can write the wrong register.
     - high
     - The SPI bit counter is held in reset while spi_cs_n is high or
       rst_n is low and released by the falling spi_cs_n, timed as recovery
       against spi_sck.
     - ``rst_chip`` (ID read 2 ns after rst_n rises), ``regs``, and the
       first access of every run
   * - DR-6
     - A context that was never written, or a frame with the clear flag,
       gets a slot that still holds another context's bytes. A corrupt copy
       of offset 1,500 then sends context 3's data out under context 9, and
       after power-up it sends unknown values.
     - medium
     - Such a slot is cleared with 512 writes of zero and a valid byte count
       of zero. The count is kept per slot and passed as disp_depth, and a
       copy beyond it ends the frame with a decode error.
     - ``errors`` (offset 1,500 on a fresh context and on a clear-flag frame
       of a used one), ``make xcheck`` (no control output unknown after
       rst_n and each soft reset, with clear-flag frames and a spill).
       Decoded and spilled bytes are not checked for unknown values.
   * - DR-7
     - With only the copy units, crossbar, spill and reorder gated, about
       5,900 cells of scheduler, arbiter, registers and ingress stay clocked
       in idle, about 46% of full-load power against the 15% limit.
     - high
     - Every register bank is gated on its own enable, the ingress domain has
       a root gate on ig_clk, and only about 300 registers stay clocked in
       idle.
     - idle window of ``workload`` (no bus or egress activity), held to
       15% of full load by the own idle power check. It read 22.8%
       (chip-final-1) and 26.4% (chip-final-4), which led to the gating of
       section 7.1 (DR-22 to DR-28). With that gating, run release-1.1
       (commit 4fa0277) read 2.342 mW idle against 19.240 mW at full load
       on its final netlists at typ, 12.2%, as release-1.0 did on the same
       layout. The limit is met and the item is closed.
   * - DR-8
     - In shift mode clk_sens is clk_core at 40 ns, but the sensor result is
       valid only 150 ns after its clock. The scan flip-flop's data setup
       arc has no scan-enable condition, so setup fails by about 110 ns, and
       the sensor would be clocked at 25 MHz.
     - high
     - In test mode the sensor's clock pin is held low and its outputs are
       blocked by test_mode, so no path through the sensor is timed in shift
       mode.
     - sign-off timing in mode shift (run chip-final-1): setup +1.658 ns at
       slow, worst at spi_miso, so no shift path fails.
       ``testmode`` does not observe the sensor.
   * - DR-9
     - The slots were turned by 90 degrees in one band with 80 um channels.
       Each channel mouth carries up to 288 nets against about 200 usable
       vertical tracks.
     - high
     - Two unturned slot columns with 120 um channels open to a centre
       column, which holds the request selects, so a channel carries about
       180 nets.
     - global route overflow of the flow, with the congestion map
   * - DR-10
     - A turned SRAM has its Metal4 supply pins parallel to the Metal5
       stripes, so no stripe crosses them and the macro's supply stays
       unconnected.
     - medium
     - Every SRAM is placed unturned (R0, MX, MY or R180).
     - unconnected-supply and macro checks of the flow at the floorplan
       with its grid
   * - DR-11
     - The hs_data pads ran up the east side from its south end into the
       sensor ring, so four capture registers could not sit beside their
       pads and every one was far from ``lzs_spill``.
     - medium
     - hs_data, its controls and hs_clk move to the north side, the
       addresses to the east, and the east supply pads to its south end
       beside the sensor.
     - pin-side check of the floorplan, hs_data input slack at the slow
       corner after placement
   * - DR-12
     - A short workload run from reset spends no bus cycles on its first 8
       misses and 2,048 core cycles on the next 56, so miss_bus_cycles reads
       below 4,096 and egress_busy_pct reads high.
     - medium
     - The run starts with a warm-up that brings all 64 contexts in, and its
       figures count only frames after it.
     - FIGURE lines of ``workload`` (miss_bus_cycles 4,096)
   * - DR-13
     - Four units on literal runs at once need 36 bits per cycle from the
       single 32-bit read port of the ingress buffer, so each gets 32/36
       byte per cycle.
     - medium
     - None needed at three units, which need 27 bits per cycle. The limit
       binds only from four units and is stated in the interface
       specification. The sustained rate is set by egress at half a byte
       per cycle.
     - ``rate`` (one unit alone on a 1,810-byte literal run, then four
       literal frames over three units, checked for their bytes only). The
       rate of several units at once is not measured.
   * - DR-14
     - Scan shifting toggles hs_ce_n and hs_we_n, which can write the
       external SRAM, and hs_data can be driven against the SRAM's outputs.
     - medium
     - In test mode hs_ce_n, hs_we_n and hs_oe_n are held high and hs_data
       is not driven.
     - ``testmode`` (controls high and hs_data undriven every cycle while
       shifting with every input moving)
   * - DR-15
     - A fresh context gets a frame of exactly 2,048 decoded bytes. The
       completion port reported only the write position, which comes back
       to where it started, exactly as after an empty frame. The count stays
       0, and every copy of the next frame ends with a decode error.
     - high
     - The copy unit also reports done_depth, the valid byte count after the
       frame saturated at 2,048, and the scheduler stores it.
     - ``errors`` (a clear-flag frame of 2,048 bytes, then copies of offset
       100 and 2,046), ``ordering`` (2,048 bytes, eviction, then offset
       2,047), copy unit case full (a clear-flag frame of 2,048 bytes on an
       empty slot, with its done_depth checked)
   * - DR-16
     - The valid byte count was kept only in the slot table and lost at
       eviction. A context evicted with 100 valid bytes came back with its
       count either taken as full, so that a corrupt copy of offset 1,000
       read stale image bytes instead of failing, or taken as empty, so that
       every legal copy failed. Either way its next frame decoded
       differently from the case without eviction.
     - high
     - The spill writes the count into the image's oldest word, and the fill
       restores it as the slot's count.
     - ``ordering`` (a context evicted with 50 and then 71 valid bytes,
       refilled, then copies inside its count and one beyond it)
   * - DR-17
     - The copy unit filled a 64-bit bit buffer with one ingress read at a
       time. A read returns after about five cycles, so a literal run got 32
       bits every five cycles, about 0.7 byte per cycle instead of one.
     - medium
     - A prefetch queue of at least two words sits in front of the bit
       buffer, with space reserved for each read and several reads
       outstanding.
     - ``rate`` (the 1,810-byte literal run is released within 1,990 core
       cycles)
   * - DR-18
     - rst_n rises in the middle of an SPI transfer. The shift logic leaves
       reset at once and takes the remaining bits as the start of a word, so
       the transfer is misread and can write a register.
     - high
     - An arming flip-flop cleared by rst_n and set by a falling spi_cs_n
       holds the shift logic in reset, so release always comes from a
       falling spi_cs_n and the cut transfer is ignored to its end.
     - ``rst_chip`` (a SCRATCH write cut by rst_n at bit 20 is ignored, the
       next read is right)
   * - DR-19
     - The page reserve was written as free pages against the oldest
       frame's need. Younger frames take the pages that egress returns from
       the oldest frame, and the next oldest frame then finds too few. With
       egress that reads only complete frames this deadlocks.
     - high
     - The younger frames together hold at most 32 pages, kept as a spare
       count that egress returns do not raise.
     - model runs no_younger_cap and no_younger_cap_sf (must fail),
       ``slots`` (reserve after a short oldest, order and completion at the
       pins only)
   * - DR-20
     - A queue entry freed at decode done lets a ninth header reuse the
       sequence number of a frame that still waits in the reorder buffer.
     - high
     - A sequence number, its queue entry and its frame credit retire at
       delivery. The release pointer still advances at decode.
     - model run seq_at_decode (must fail), ``slots`` (sequence reuse with
       egress held until ig_ready has been low for 1,000 cycles)
   * - DR-21
     - The full-history count word 16'h8000 replaced image byte 1, so a copy
       of offset 2,047 as the first byte after a fill read 8'h00.
     - medium
     - A full history marks only image byte 0 (8'h80) and keeps image byte
       1.
     - model runs full_count_word (must fail) and full_mark_byte0,
       ``slots`` (full count across eviction), ``ordering`` (full history
       across eviction)

Review of the idle clock gating
===============================

The first full layout read idle power at 26.4% of full load, so the gating
was rebuilt around one clock root (specification section 7.1). The new
gating was reviewed in the same way as the plan, by working sleep and wake
cases through it cycle by cycle, and its faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - Every gate is closed. A header event wakes the control gate one cycle
       after the event FIFO shows it, and on the control tree's first edge
       the scheduler raises its one-cycle frame-open pulse. A reorder gate
       that opens only from registered busy flags of gated units opens one
       cycle after that pulse has fallen, so the frame is never opened in
       the reorder buffer, nothing retires, the frame queue fills and
       ig_ready stays low.
     - high
     - The control, reorder and egress gates open together on the
       always-on wake register, and a unit that receives a one-cycle pulse
       from another gated unit has its gate open no later than the sender's.
     - ``sleep`` (the first ingress frame after every gate has closed,
       sent in the first cycle after the control gate closes), and its
       assertion that no register behind a closed gate is written with its
       enable set
   * - DR-23
     - Every gate is closed and the ingress port takes ig_sof with its
       context byte, then ig_valid stays low, so no event reaches the FIFO.
       An SPI read of STATUS wakes the control gate, and on its first edge
       the register file loads an idle bit that the closed gate left at 1.
       The host sees idle while a frame is open, and a soft reset written
       on that cuts the frame.
     - medium
     - The synchronized ingress activity flag is a wake source, and the
       idle bit of STATUS is an always-on flag of the gating unit.
     - ``sleep_status`` (a frame opened at ingress and stalled while the
       chip sleeps, then STATUS read over SPI)
   * - DR-24
     - The STATUS idle flag was set only with no wake source set. An SPI
       request is a wake source, so a STATUS read while the chip sleeps
       clears the flag before the register file samples it, and a host that
       polls for idle never sees it.
     - high
     - The idle flag is formed from traffic conditions alone (event FIFO,
       ingress frame open, unit busy flags), not from the SPI or sensor
       wake sources.
     - ``regs`` (STATUS idle reads), ``sleep`` (STATUS read as the wake
       source)
   * - DR-25
     - The control gate stayed open while any other root gate's enable was
       set, and the reorder gate followed the same rule, so each held the
       other open and the hold-off never ran down. No gate ever closed.
     - high
     - The control, reorder and egress gates share one enable, and its
       term for the other gates covers only the copy, slot and spill gates.
     - ``sleep`` (every gate closes after the hold-off)
   * - DR-26
     - A separate wake register ahead of the enable register gave three
       clk_core edges from a wake source to the first control edge, not the
       two stated, and the SENSOR register was then written on the fifth
       cycle after a result against the four of the interface.
     - medium
     - The wake sources enter the enable register directly (two edges), and
       the interface gives five cycles for a sensor result to reach SENSOR.
     - ``sleep`` (sensor result as the wake source)
   * - DR-27
     - The history bus gate opened on the spill/fill engine's registered
       busy flag. On one bus phase the first read of a fill was issued
       before the gate opened, and image word 0 with the valid byte count
       was lost (1,023 reads at the pins).
     - medium
     - The history gate opens from the spill gate's enable, which rises at
       least two core cycles before the engine accepts the job, and stays
       open 16 bus cycles after it falls.
     - ``sleep`` (a miss as the first frame after every gate has closed, so
       that a fill starts from a closed history gate), ``workload`` and
       ``slots`` (fills on both bus phases)
   * - DR-28
     - The always-on count missed the history gate's hold-off counter and
       counted one enable register too many, and the clk_core enables read
       by clk_bus gates broke the bus_tick rule without saying so.
     - low
     - The count is 51 registers. The two clk_core enables read by clk_bus
       gates are stated as single-cycle paths of one core period.
     - synthesis register count of the always-on set (run record)

Review of the sensor supply ECO
===============================

Release 1.2 moves the sensor's AVDD and AVSS from the padres pin of their
analog pads onto the pad pin's core-side port, as a metal-only change of
release 1.1 (specification section 10.4). The change was reviewed by
working an ESD discharge, the netlists that describe the layout, and the
checks that judge the new wires through it, and its faults are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - A 2 kV HBM discharge from sens_avdd to a grounded sens_avss (about
       1.3 A). The analog pad's node holds only diodes to IOVDD and IOVSS,
       so the discharge runs through one pad's diode, an I/O supply clamp
       and the other pad's diode, several volts. Release 1.1 showed the
       sensor that voltage through both 586.9 ohm resistors; after the ECO
       the sensor sees it through about 1 ohm, and a metal-only change
       cannot add a clamp.
     - high
     - The sensor notes give each discharge path (avdd to avss, avss to
       VSS) and ask the analog team to confirm a rail clamp inside the
       sensor and its rating. Until it is confirmed the item stays open in
       the README and the integration notes. The full layout of release 1.4
       adds no clamp, because the kit's I/O library holds none and none was
       drawn.
     - not covered by a test: `sensor integration notes <sensor.rst>`_
       section 3.2 and the open items of the README. Open.
   * - DR-30
     - The ECO moves the sensor's supply pins from the padres nets to the
       pad nets, while the RTL and the floorplan script still draw the old
       connection. A netlist with supply pins or an LVS reference built
       from the unchanged flow differs from the ECO layout in two nets.
     - medium
     - The RTL carries no supply connection, so no RTL change is needed.
       The ECO stage writes the netlists with and without supply pins from
       its own database, LVS of the ECO configuration compares the GDS with
       that database, and the hand-off takes its netlists. The floorplan
       script takes the new connection at the next full layout.
     - lvs in ``signoff run signoff/sweetgale_eco1.toml``, and the
       hand-off check on the ECO layout
   * - DR-31
     - The sheet gives no supply current, so the sensor's Liberty has none,
       and sign-off's IR and grid checks pass any width of strap at 0 mV. A
       1 um corridor strap (about 3.1 ohm) would pass. Also, once the pad
       nets become supply nets, the ports sens_avdd and sens_avss change
       use, and a frozen check that keeps the ports fails.
     - medium
     - The sensor check reports the series resistance from the pad's
       core-side port to the sensor pin against 1 ohm and fails above it.
       The resistance inside the pad, read from the kit's layout of the
       cell, is stated beside it. The change of the two ports' use is
       listed in the ECO configuration's frozen table with its reason.
     - ``make sensor-check`` on the ECO layout and its bad cases (a 1 um
       corridor strap, a strap on padres), and its failure on the release
       1.1 layout; frozen in the ECO's sign-off run
