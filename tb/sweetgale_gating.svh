// -----------------------------------------------------------------------------
// sweetgale_gating.svh
// Idle clock gating runs of the chip testbench
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Idle clock gating
  // ---------------------------------------------------------------------------

  localparam int WAKE_INGRESS   = 0;
  localparam int WAKE_SPI_READ  = 1;
  localparam int WAKE_SPI_WRITE = 2;
  localparam int WAKE_SENSOR    = 3;
  localparam int WAKE_IG_RESET  = 4;
  localparam int WAKE_CORE      = 5;
  localparam int WAKE_EG_RESET  = 6;
  localparam int WAKE_SOURCES   = 7;

  function automatic string wake_name(int source);
    case (source)
      WAKE_INGRESS:   return "ingress frame";
      WAKE_SPI_READ:  return "SPI read";
      WAKE_SPI_WRITE: return "SPI write";
      WAKE_SENSOR:    return "sensor result";
      WAKE_IG_RESET:  return "ingress soft reset";
      WAKE_CORE:      return "core soft reset";
      default:        return "egress soft reset";
    endcase
  endfunction

  function automatic bit gates_closed();
    return dut.u_core.u_root.control_enable === 1'b0 && dut.u_core.u_root.copy_enable === '0 && dut.u_core.u_root.west_enable === 1'b0
           && dut.u_core.u_root.east_enable === 1'b0 && dut.u_core.u_root.spill_enable === 1'b0
           && dut.u_core.u_root.history_enable === 1'b0;
  endfunction

  // Close and wake cycles of the control gate. A trial's wake is the first
  // rise of the wake sources after the trial starts, counted in core cycles
  // from the edge on which control_enable fell: 0 is the first cycle after
  // the close, and -1 a wake that came before the gate closed.
  longint close_cycle  = -1;
  longint wake_cycle   = -1;
  bit     last_control = 1'b1;
  bit     last_wake    = 1'b1;
  event   control_closed;
  event   wake_rose;
  int     trial_source = -1;
  longint trial_cycle  = 0;
  bit     trial_woken  = 1'b0;
  int     trial_delta  = 0;
  int     wake_counts [WAKE_SOURCES][4];

  // runs before the other samplers of the cycle, which wait 1 ns
  always begin
    @(negedge clk_core);
    #0.5;
    if (dut.u_core.u_root.control_enable === 1'b0 && last_control) begin
      close_cycle = core_cycles;
      -> control_closed;
    end
    if (dut.u_core.u_root.wake === 1'b1 && !last_wake) begin
      wake_cycle = core_cycles;
      -> wake_rose;
      if (trial_source >= 0 && !trial_woken) begin
        trial_woken = 1'b1;
        trial_delta = dut.u_core.u_root.control_enable === 1'b0 ? int'(core_cycles - close_cycle) : -1;
        wake_counts[trial_source][trial_delta < 0 ? 0 : trial_delta > 1 ? 3 : trial_delta + 1] += 1;
        if (trace) $display("%s woke the chip %0d cycles after the close", wake_name(trial_source), trial_delta);
      end
    end
    last_control = dut.u_core.u_root.control_enable === 1'b1;
    last_wake    = dut.u_core.u_root.wake === 1'b1;
  end

  task automatic start_trial(int source);
    trial_source = source;
    trial_cycle  = core_cycles;
    trial_woken  = 1'b0;
  endtask

  task automatic end_trial(realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!trial_woken && $realtime < deadline) @(negedge clk_core);
    if (!trial_woken) fail($sformatf("%s never raised the wake register", wake_name(trial_source)));
    trial_source = -1;
  endtask

  task automatic wait_gates_closed(realtime limit_ns, string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    do begin
      @(negedge clk_core);
      #1;
    end while (!gates_closed() && $realtime < deadline);
    if (!gates_closed()) fail($sformatf("a gate still open %0.0f ns %s", limit_ns, what));
  endtask

  // every gate stays closed and nothing wakes the chip
  task automatic hold_closed(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      #1;
      if (!gates_closed() || dut.u_core.u_root.wake !== 1'b0) begin
        fail("a gate opened on an idle chip");
        return;
      end
    end
  endtask

  // Returns in the cycle in which the hold-off counter shows count while the
  // control gate counts down, which is count + 1 cycles before the close. A
  // negative count returns -count - 1 cycles after the close, as does a
  // count that is never seen.
  task automatic arm_at(int count);
    realtime deadline;
    longint  start;
    deadline = $realtime + 200000.0;
    start    = core_cycles;
    forever begin
      @(negedge clk_core);
      #1;
      if (count >= 0 && dut.u_core.u_root.control_enable === 1'b1 && dut.u_core.u_root.wake === 1'b0
          && dut.u_core.u_root.holdoff == count) return;
      if (close_cycle > start) begin
        while (core_cycles < close_cycle + (count < 0 ? -count - 1 : 0)) @(negedge clk_core);
        #1;
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("the control gate never counted down to %0d", count));
        return;
      end
    end
  endtask

  task automatic wait_frame(int frame);
    realtime deadline;
    deadline = $realtime + 400000.0;
    while (!delivered[frame] && $realtime < deadline) @(negedge clk_core);
    if (!delivered[frame]) fail($sformatf("frame %0d never left egress", frame));
  endtask

  int next_frame   = 0;
  int counted_from = 0;

  task automatic check_frame_counters(string what, bit with_misses);
    int misses;
    misses = 0;
    for (int frame = counted_from; frame < next_frame; frame++) if (flag(frame, MISS)) misses++;
    expect_register(REG_FRAMES_IN, 16'hffff, 16'(next_frame - counted_from), {what, ": FRAMES_IN"});
    expect_register(REG_FRAMES_OUT, 16'hffff, 16'(next_frame - counted_from), {what, ": FRAMES_OUT"});
    expect_register(REG_ERRORS, 16'hffff, 16'h0000, {what, ": ERRORS"});
    if (with_misses) expect_register(REG_MISSES, 16'hffff, 16'(misses), {what, ": MISSES"});
  endtask

  task automatic send_next();
    send_frames(next_frame, next_frame);
    next_frame++;
  endtask

  // An ingress frame whose first byte is presented at each count of the
  // hold-off, so that over the counts its activity flag and header event
  // reach the gating unit in the cycles around the close.
  task automatic wake_by_frame(int count);
    wait_frame(next_frame - 1);
    arm_at(count);
    start_trial(WAKE_INGRESS);
    ig_now = 1'b1;
    send_next();
    wait_frame(next_frame - 1);
    end_trial(10000.0);
  endtask

  // An SPI transfer held before its request edge while a frame opens the
  // chip, and released at a count of the hold-off once the frame has left.
  task automatic wake_by_spi(int source, bit write, logic [6:0] address, logic [15:0] value, int count,
                             output logic [15:0] data);
    fork
      begin
        spi_pause_edges = write ? 31 : 7;
        spi_transfer(write, address, value, data);
      end
      begin
        wait (spi_paused);
        send_next();
        wait_frame(next_frame - 1);
        arm_at(count);
        start_trial(source);
        spi_resume = 1'b1;
      end
    join
    end_trial(10000.0);
  endtask

  task automatic run_sleep();
    logic [15:0] value;
    logic [15:0] scratch;
    longint      done_cycle;
    longint      period;
    longint      arrival;
    longint      close_after;
    longint      release_cycle;

    for (int source = 0; source < WAKE_SOURCES; source++)
      for (int bucket = 0; bucket < 4; bucket++) wake_counts[source][bucket] = 0;
    ready_mode = READY_HIGH;

    // every gate closes after traffic and stays closed
    send_next();
    wait_frame(0);
    wait_gates_closed(20000.0, "after the first frame");
    hold_closed(2000);

    // the first frame after every gate has closed, then ingress frames
    // around the close, each opened by the one before
    send_next();
    wait_frame(1);
    for (int count = -2; count <= 10; count++) wake_by_frame(count);
    check_frame_counters("after the ingress wakes", 1'b1);

    // SPI reads of STATUS and SCRATCH, and writes, around the close. A
    // STATUS read that wakes the chip must still read idle.
    scratch = 16'h0000;
    for (int count = -2; count <= 4; count++) begin
      if (count % 2 == 0) begin
        wake_by_spi(WAKE_SPI_READ, 1'b0, REG_STATUS, 16'h0000, count, value);
        if (value != 16'h0008) fail($sformatf("STATUS reads %04h after a wake by its own read, expected 0008", value));
      end else begin
        wake_by_spi(WAKE_SPI_READ, 1'b0, REG_SCRATCH, 16'h0000, count, value);
        if (value != scratch) fail($sformatf("SCRATCH reads %04h after a wake by an SPI read, expected %04h", value, scratch));
      end
      scratch = 16'h1111 * 16'(count + 3) ^ 16'h8421;
      wake_by_spi(WAKE_SPI_WRITE, 1'b1, REG_SCRATCH, scratch, count, value);
    end
    expect_register(REG_SCRATCH, 16'hffff, scratch, "SCRATCH after the SPI wakes");
    check_frame_counters("after the SPI wakes", 1'b1);
    expect_register(REG_STATUS, 16'h000f, 16'h0008, "STATUS after the SPI wakes");

    // Sensor results at the close. An SPI read opens the chip so that its
    // close falls on the cycle before the wake of the next result, from
    // the result period, the result's latency to the wake register and the
    // read's latency to the close, all measured first.
    spi_write(REG_CTRL, 16'h0008);
    @(posedge dut.u_core.u_sensor.done);
    done_cycle = core_cycles;
    @(posedge dut.u_core.u_sensor.done);
    period     = core_cycles - done_cycle;
    done_cycle = core_cycles;
    @(wake_rose);
    arrival = wake_cycle - done_cycle;
    fork
      begin
        spi_pause_edges = 7;
        spi_read(REG_SCRATCH, value);
      end
      begin
        wait (spi_paused);
        @(control_closed);
        @(negedge clk_core);
        release_cycle = core_cycles;
        spi_resume    = 1'b1;
        @(wake_rose);
        @(control_closed);
        close_after = close_cycle - release_cycle;
      end
    join
    $display("sleep: sensor result every %0d cycles, wake %0d cycles after done, close %0d cycles after an SPI request edge",
             period, arrival, close_after);
    for (int shift = -2; shift <= 2; shift++) begin
      fork
        begin
          spi_pause_edges = 7;
          spi_read(REG_SCRATCH, value);
        end
        begin
          wait (spi_paused);
          @(posedge dut.u_core.u_sensor.done);
          done_cycle = core_cycles;
          while (core_cycles < done_cycle + period + arrival - 1 - close_after + shift) @(posedge clk_core);
          @(negedge clk_core);
          spi_resume = 1'b1;
          @(wake_rose);
          start_trial(WAKE_SENSOR);
        end
      join
      end_trial(10000.0);
      if (value != scratch) fail($sformatf("SCRATCH reads %04h during the sensor wakes, expected %04h", value, scratch));
    end
    @(posedge dut.u_core.u_sensor.done);
    #1000;
    expect_register(REG_SENSOR, 16'hffff, 16'h8000 | 16'(dut.u_core.u_sensor.result), "SENSOR after the sensor wakes");
    spi_write(REG_CTRL, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h0004);
    wait_gates_closed(20000.0, "after the sensor was disabled");
    hold_closed(2000);

    // Frame 33 misses and fills, so its fill starts from a closed history
    // gate. Each frame after it clears its history, because the resets
    // below empty the slots.
    if (next_frame > 33) fail("case sleep has too few frames before its resets");
    send_frames(next_frame, 32);
    wait_frame(32);
    wait_gates_closed(20000.0, "before the fill");
    hold_closed(500);
    send_frames(33, 33);
    next_frame = 34;
    wait_frame(33);
    check_frame_counters("after the fill", 1'b1);

    // soft resets around the close
    for (int kind = 0; kind < 3; kind++) begin
      for (int count = -1; count <= 1; count++) begin
        logic [15:0] bit_value;
        bit_value = 16'(1) << kind;
        wake_by_spi(WAKE_IG_RESET + kind, 1'b1, REG_CTRL, bit_value, count, value);
        if (kind == 0 || kind == 1) ig_quiet = 1'b1;
        if (kind == 1) bus_idle_check = 1'b1;
        if (kind == 2) eg_quiet = 1'b1;
        expect_register(REG_STATUS, bit_value, bit_value, $sformatf("STATUS in the %s", wake_name(WAKE_IG_RESET + kind)));
        bus_idle_check = 1'b0;
        spi_quiet_ends = 1'b1;
        spi_write(REG_CTRL, 16'h0000);
        if (kind == 1) counted_from = next_frame;
        #2000;
        expect_register(REG_STATUS, 16'h000f, 16'h0008, $sformatf("STATUS after the %s", wake_name(WAKE_IG_RESET + kind)));
        check_frame_counters($sformatf("after the %s", wake_name(WAKE_IG_RESET + kind)), 1'b0);
      end
    end
    expect_register(REG_SCRATCH, 16'hffff, scratch, "SCRATCH after the soft resets");

    // rst_n in the first cycle after the close, and on a chip long asleep
    for (int trial = 0; trial < 2; trial++) begin
      send_next();
      wait_frame(next_frame - 1);
      if (trial == 0) begin
        @(control_closed);
      end else begin
        wait_gates_closed(20000.0, "before rst_n");
        hold_closed(500);
      end
      rst_n = 1'b0;
      #200;
      @(negedge clk_core);
      rst_n = 1'b1;
      #100;
      counted_from = next_frame;
      expect_register(REG_ID, 16'hffff, 16'h5300 | lzs_pkg::COPY_UNITS, "ID after rst_n on a sleeping chip");
      expect_register(REG_CTRL, 16'hffff, 16'h0000, "CTRL after rst_n on a sleeping chip");
      expect_register(REG_STATUS, 16'hffff, 16'h0008, "STATUS after rst_n on a sleeping chip");
      expect_register(REG_IRQ_STATUS, 16'hffff, 16'h0000, "IRQ_STATUS after rst_n on a sleeping chip");
      expect_register(REG_SENSOR, 16'hffff, 16'h0000, "SENSOR after rst_n on a sleeping chip");
      expect_register(REG_SCRATCH, 16'hffff, 16'h0000, "SCRATCH after rst_n on a sleeping chip");
      check_frame_counters("after rst_n on a sleeping chip", 1'b1);
    end

    // the rest of the frames back to back
    send_frames(next_frame, frame_count - 1);
    next_frame = frame_count;
    check_all_delivered(400000.0);
    check_frame_counters("at the end", 1'b0);
    wait_gates_closed(20000.0, "at the end");

    for (int source = 0; source < WAKE_SOURCES; source++) begin
      $display("sleep: %-18s woke before the close %0d, in the first cycle after it %0d, in the second %0d, later %0d",
               wake_name(source), wake_counts[source][0], wake_counts[source][1], wake_counts[source][2], wake_counts[source][3]);
      if (wake_counts[source][1] == 0) fail($sformatf("no %s reached the gating unit in the first cycle after the close", wake_name(source)));
    end
    $display("sleep: gate monitor checked %0d transfers", gates.checked);
  endtask

  // DR-23: a frame opened on a sleeping chip, then STATUS
  task automatic stalled_frame(int frame);
    fork
      send_frames(frame, frame);
      begin
        wait (ingress_stalled);
        #200;
        expect_register(REG_STATUS, 16'h000f, 16'h0000, $sformatf("STATUS with frame %0d open at ingress", frame));
        #10000;
        expect_register(REG_STATUS, 16'h000f, 16'h0000, $sformatf("STATUS with frame %0d stalled for 10 us", frame));
        ingress_stalled = 1'b0;
      end
    join
    wait_frame(frame);
    #2000;
    expect_register(REG_STATUS, 16'h000f, 16'h0008, $sformatf("STATUS after frame %0d", frame));
  endtask

  task automatic run_sleep_status();
    ready_mode = READY_HIGH;
    send_frames(0, 0);
    wait_frame(0);
    wait_gates_closed(20000.0, "after the first frame");
    hold_closed(500);

    // the context byte in the first cycle after the control gate closes
    stall_frame = 1;
    fork
      spi_write(REG_SCRATCH, 16'h00a5);
      @(control_closed);
    join
    stalled_frame(1);

    // the context byte on a chip asleep for 5 us
    wait_gates_closed(20000.0, "after the second frame");
    hold_closed(600);
    stall_frame = 2;
    stalled_frame(2);

    send_frames(3, 3);
    check_all_delivered(200000.0);
    expect_register(REG_FRAMES_IN, 16'hffff, 16'd4, "FRAMES_IN after the stalled frames");
    expect_register(REG_FRAMES_OUT, 16'hffff, 16'd4, "FRAMES_OUT after the stalled frames");
    expect_register(REG_ERRORS, 16'hffff, 16'd0, "ERRORS after the stalled frames");
  endtask

  // ---------------------------------------------------------------------------
  // Sensor start-up with a conversion in progress
  // ---------------------------------------------------------------------------

  // The sensor has no reset, so it may be converting when the chip leaves
  // reset: from power-up, put into the model at 1 ns, or on an enable left
  // from before a rst_n pulse, whose low clk_sens holds the conversion
  // part-way until the clock restarts.
  bit         stray_pending = 1'b0;
  int         strays        = 0;
  int         conversions   = 0;
  realtime    first_done_ns = 0.0;
  logic [9:0] first_result  = 10'h000;

  // conversions begun with the sensor idle and its enable high, and the
  // done pulses, seen between the sensor's rising edges
  always @(posedge dut.u_core.u_sensor.clk) begin
    if (dut.u_core.u_sensor.busy === 1'b0 && dut.u_core.u_sensor.en === 1'b1) conversions++;
  end

  always @(negedge dut.u_core.u_sensor.clk) begin
    if (dut.u_core.u_sensor.done === 1'b1 && stray_pending) begin
      stray_pending = 1'b0;
      strays++;
    end else if (dut.u_core.u_sensor.done === 1'b1 && conversions == 1 && first_done_ns == 0.0) begin
      first_done_ns = $realtime;
      first_result  = dut.u_core.u_sensor.result;
    end
    if (trace && dut.u_core.u_sensor.done === 1'b1)
      $display("sensor done, result %03h, %0d conversions, %0d strays, at %0.1f ns", dut.u_core.u_sensor.result, conversions, strays, $realtime);
  end

  initial begin
    #1;
    if ($test$plusargs("test=sensor_start")) begin
      dut.u_core.u_sensor.busy   = 1'b1;
      dut.u_core.u_sensor.cycles = 4'd1;
      stray_pending = 1'b1;
    end
  end

  // The enable is written first, while the stray conversion still runs, and
  // the interrupt enable after it. SENSOR must then first show the result
  // of the first conversion begun with the enable high.
  task automatic sensor_first_result(string what);
    logic [15:0] value;
    conversions   = 0;
    first_done_ns = 0.0;
    spi_write(REG_CTRL, 16'h0008);
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    while (irq !== 1'b1 && $realtime < spi_last_edge_ns + 20000.0) @(negedge clk_core);
    if (irq !== 1'b1) fail($sformatf("no sensor interrupt within 20 us %s", what));
    if (first_done_ns == 0.0) fail($sformatf("sensor interrupt %s before any conversion begun with the enable high had ended", what));
    if (stray_pending) fail($sformatf("the stray conversion %s had not ended at the sensor interrupt", what));
    spi_read(REG_SENSOR, value);
    if (value != {6'b100000, first_result})
      fail($sformatf("SENSOR %04h %s, expected %04h from the first conversion after the enable", value, what, {6'b100000, first_result}));
    expect_register(REG_IRQ_STATUS, 16'h0007, 16'h0004, {"IRQ_STATUS ", what});
    $display("sensor_start: first result %03h %s, after %0d stray conversions", first_result, what, strays);
  endtask

  task automatic run_sensor_start();
    sensor_first_result("after a conversion begun before rst_n");
    if (strays != 1) fail($sformatf("%0d stray conversions ended after power-up, expected 1", strays));

    // rst_n one clock into a conversion, with the enable still set
    while (!(dut.u_core.u_sensor.busy === 1'b1 && dut.u_core.u_sensor.cycles == 4'd1)) @(negedge dut.u_core.u_sensor.clk);
    #100;
    stray_pending = 1'b1;
    rst_n = 1'b0;
    #300;
    @(negedge clk_core);
    rst_n = 1'b1;
    #100;
    sensor_first_result("after rst_n during a conversion");
    if (strays != 2) fail($sformatf("%0d stray conversions ended after rst_n, expected 2", strays));
    spi_write(REG_CTRL, 16'h0000);
    spi_write(REG_IRQ_STATUS, 16'h0004);
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    expect_register(REG_STATUS, 16'h000f, 16'h0008, "STATUS at the end");
  endtask
