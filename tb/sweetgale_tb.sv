// -----------------------------------------------------------------------------
// sweetgale_tb.sv
// Self-checking chip testbench of sweetgale
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sweetgale_tb;

  // ---------------------------------------------------------------------------
  // Case image, as written by model/make_cases.py
  // ---------------------------------------------------------------------------

  localparam int CASE_WORDS = 32'h40000;
  localparam int TABLE_BASE = 16;
  localparam int IG_BASE    = 32'h1000;
  localparam int EG_BASE    = 32'h20000;
  localparam int MAX_FRAMES = 480;

  // frame flags
  localparam int NO_EOF  = 0;
  localparam int DRAIN   = 1;
  localparam int TRIGGER = 2;
  localparam int MEASURE = 3;
  localparam int MISS    = 4;
  localparam int STALL   = 5;
  localparam int NO_SOF  = 6;
  localparam int HOLD    = 7;
  localparam int LATER   = 8;

  // how a frame is judged
  localparam int EXACT   = 0;
  localparam int LENIENT = 1;
  localparam int CUT     = 2;
  localparam int ABSENT  = 3;
  localparam int TAKEN   = 4;

  // registers
  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_CTRL       = 7'h01;
  localparam logic [6:0] REG_STATUS     = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] REG_FRAMES_IN  = 7'h05;
  localparam logic [6:0] REG_FRAMES_OUT = 7'h06;
  localparam logic [6:0] REG_MISSES     = 7'h07;
  localparam logic [6:0] REG_ERRORS     = 7'h08;
  localparam logic [6:0] REG_SENSOR     = 7'h09;
  localparam logic [6:0] REG_SCRATCH    = 7'h0A;

  logic [31:0] case_words [0:CASE_WORDS-1];

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic        clk_core  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  wire         irq;
  logic        ig_clk    = 1'b0;
  logic [7:0]  ig_data   = 8'h00;
  logic        ig_valid  = 1'b0;
  logic        ig_sof    = 1'b0;
  logic        ig_eof    = 1'b0;
  wire         ig_ready;
  wire         eg_clk;
  wire  [7:0]  eg_data;
  wire         eg_valid;
  wire         eg_sof;
  wire         eg_eof;
  logic        eg_ready  = 1'b0;
  wire         hs_clk;
  wire  [17:0] hs_addr;
  wire  [15:0] hs_data;
  wire         hs_ce_n;
  wire         hs_we_n;
  wire         hs_oe_n;
  logic        spi_sck   = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  wire         spi_miso;
  wire         sens_aout;
  wire         sens_avdd;
  wire         sens_avss;

  sweetgale dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq),
    .ig_clk    (ig_clk),
    .ig_data   (ig_data),
    .ig_valid  (ig_valid),
    .ig_sof    (ig_sof),
    .ig_eof    (ig_eof),
    .ig_ready  (ig_ready),
    .eg_clk    (eg_clk),
    .eg_data   (eg_data),
    .eg_valid  (eg_valid),
    .eg_sof    (eg_sof),
    .eg_eof    (eg_eof),
    .eg_ready  (eg_ready),
    .hs_clk    (hs_clk),
    .hs_addr   (hs_addr),
    .hs_data   (hs_data),
    .hs_ce_n   (hs_ce_n),
    .hs_we_n   (hs_we_n),
    .hs_oe_n   (hs_oe_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .sens_aout (sens_aout),
    .sens_avdd (sens_avdd),
    .sens_avss (sens_avss)
  );

  // ---------------------------------------------------------------------------
  // History bus: external SRAM, pull-ups, and a probe that drives zeros
  // ---------------------------------------------------------------------------

  logic bus_quiet   = 1'b0;
  logic probe_zero  = 1'b0;
  bit   burst_check = 1'b1;

  history_sram memory (
    .sample_clk (clk_core),
    .hs_clk     (hs_clk),
    .hs_addr    (hs_addr),
    .hs_ce_n    (hs_ce_n),
    .hs_we_n    (hs_we_n),
    .hs_oe_n    (hs_oe_n),
    .hs_data    (hs_data),
    .quiet      (bus_quiet),
    .checking   (monitor_on),
    .bursts     (burst_check),
    .forget     (!rst_n)
  );

  // An undriven line reads 1 through its pull-up, and 0 while the probe drives
  // it, so a chip that drives either value is seen in one of the two phases.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : pull
    pullup (hs_data[bit_index]);
  end

  assign hs_data = probe_zero ? 16'h0000 : 16'hzzzz;

  // transfers across the idle clock gates and history read latency, in
  // every run of the gating build
`ifdef GATING_PROBES
  gate_monitor gates ();
  history_latency_monitor latency ();
`endif

  realtime rst_fall_ns    = 0.0;
  realtime spi_rise_ns    = 0.0;
  bit      bus_idle_check = 1'b0;

  always @(negedge rst_n) rst_fall_ns = $realtime;
  always @(posedge spi_cs_n) spi_rise_ns = $realtime;

  // ---------------------------------------------------------------------------
  // Errors and verdict
  // ---------------------------------------------------------------------------

  int unsigned errors = 0;
  string       test;
  bit          trace  = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s, at %0.1f ns", text, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test);
      $finish;
    end
  endfunction

  task automatic finish_run();
    errors += memory.errors;
`ifdef GATING_PROBES
    latency.report();
    errors += gates.errors;
    errors += latency.errors;
`endif
    if (errors == 0) begin
      $display("%s: %0d frames checked, %0d egress bytes", test, frames_checked + frames_delivered, egress_transfers);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // ig_clk runs 10 ps per cycle slower than twice the core period, so that
  // its phase sweeps against clk_core.
  realtime core_period  = 8.68;
  realtime core_half    = 4.34;
  realtime ingress_half = 8.685;
  longint  core_cycles  = 0;

  initial begin
    real period;
    period = 8.68;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    core_period  = period;
    core_half    = period / 2.0;
    ingress_half = 8.685;
    clk_core     = 1'b0;
    ig_clk       = 1'b0;
  end

  always begin
    #(core_half);
    clk_core = !clk_core;
  end

  always begin
    #(ingress_half);
    ig_clk = !ig_clk;
  end

  always @(posedge clk_core) core_cycles++;

  // ---------------------------------------------------------------------------
  // Case access
  // ---------------------------------------------------------------------------

  int frame_count = 0;

  function automatic int field(int frame, int index);
    return case_words[TABLE_BASE + 8 * frame + index];
  endfunction

  function automatic int ig_start(int frame);
    return field(frame, 0);
  endfunction

  function automatic int ig_length(int frame);
    return field(frame, 1);
  endfunction

  function automatic int eg_start(int frame);
    return field(frame, 2);
  endfunction

  function automatic int eg_length(int frame);
    return field(frame, 3);
  endfunction

  function automatic bit flag(int frame, int position);
    return field(frame, 4) >> position & 1;
  endfunction

  function automatic int gap_of(int frame);
    return field(frame, 4) >>> 16 & 16'hffff;
  endfunction

  function automatic logic [7:0] context_of(int frame);
    return field(frame, 5);
  endfunction

  // one more than the context that the frame's miss spills, else 0
  function automatic int victim_of(int frame);
    return field(frame, 7);
  endfunction

  function automatic logic [7:0] ig_byte(int index);
    return case_words[IG_BASE + index / 4][8 * (index % 4) +: 8];
  endfunction

  function automatic logic [7:0] eg_byte(int index);
    return case_words[EG_BASE + index / 4][8 * (index % 4) +: 8];
  endfunction

  // ---------------------------------------------------------------------------
  // Frame bookkeeping
  // ---------------------------------------------------------------------------

  int      judged_as     [MAX_FRAMES];
  bit      delivered     [MAX_FRAMES];
  bit      whole         [MAX_FRAMES];
  bit      ended         [MAX_FRAMES];
  byte     status_seen   [MAX_FRAMES];
  realtime ig_first_ns   [MAX_FRAMES];
  realtime ig_last_ns    [MAX_FRAMES];
  realtime eg_first_ns   [MAX_FRAMES];
  realtime eg_data_ns    [MAX_FRAMES];
  realtime eg_last_ns    [MAX_FRAMES];
  int      ig_taken      [MAX_FRAMES];
  int frames_presented = 0;
  int frames_delivered = 0;
  int frames_skipped   = 0;
  int frames_checked   = 0;

  // ---------------------------------------------------------------------------
  // Ingress driver: inputs change on the falling ig_clk edge
  // ---------------------------------------------------------------------------

  int     abandon_frame     = -2;
  bit     ig_quiet          = 1'b0;
  longint ingress_transfers = 0;
  int     ig_frame          = -1;
  int     ig_position       = 0;
  int     stall_frame       = -1;
  bit     ingress_stalled   = 1'b0;
  int     ig_pace           = 0;
  event    trigger_reached;

  // last byte taken at an edge after which ig_ready was low
  realtime fall_take_ns     = 0.0;
  int      fall_frame       = -1;
  int      fall_position    = 0;

  realtime ig_fall_ns = 0.0;
  bit      ig_now     = 1'b0;

  always @(negedge ig_clk) begin
    ig_fall_ns = $realtime;
    if (ig_quiet && ig_ready) fail("ig_ready high while the ingress logic is in reset");
  end

  // Presents one byte and waits for the rising edge that takes it. With
  // ig_now set the byte is presented at once, away from any ig_clk edge.
  task automatic ig_put(input logic [7:0] value, input bit sof, input bit eof, output bit taken);
    bit ready;
    if ($realtime != ig_fall_ns && !ig_now) begin
      @(negedge ig_clk);
      ig_fall_ns = $realtime;
    end
    ig_data  = value;
    ig_sof   = sof;
    ig_eof   = eof;
    ig_valid = 1'b1;

    // presented in the high phase, the byte waits for the next rising edge
    if (ig_now && ig_clk) begin
      @(negedge ig_clk);
      ig_fall_ns = $realtime;
    end
    ig_now = 1'b0;
    forever begin
      ready = ig_ready;
      @(negedge ig_clk);
      ig_fall_ns = $realtime;
      if (ready && rst_n) begin
        taken    = 1'b1;
        ig_valid = 1'b0;
        ingress_transfers++;
        if (!ig_ready) begin
          fall_take_ns  = $realtime;
          fall_frame    = ig_frame;
          fall_position = ig_position;
        end
        return;
      end
      if (ig_frame == abandon_frame) begin
        taken    = 1'b0;
        ig_valid = 1'b0;
        return;
      end
    end
  endtask

  task automatic ig_idle(int cycles);
    ig_valid = 1'b0;
    ig_sof   = 1'b0;
    ig_eof   = 1'b0;
    repeat (cycles) begin
      @(negedge ig_clk);
      ig_fall_ns = $realtime;
    end
  endtask

  task automatic send_frame(int frame);
    bit taken;
    int length;
    length = ig_length(frame);
    if (gap_of(frame) > 0) ig_idle(gap_of(frame));
    judged_as[frame] = flag(frame, NO_SOF) ? ABSENT : EXACT;
    frames_presented = frame + 1;
    ig_frame         = frame;
    if (trace) $display("ingress frame %0d, context %0d, %0d bytes, at %0.1f ns", frame, context_of(frame), length, $realtime);
    for (int index = 0; index < length; index++) begin
      bit sof;
      bit eof;
      sof = index == 0 && !flag(frame, NO_SOF);
      eof = index == length - 1 && !flag(frame, NO_EOF) && !flag(frame, NO_SOF);
      ig_position = index;
      if (flag(frame, TRIGGER) && index == field(frame, 6)) -> trigger_reached;
      ig_put(ig_byte(ig_start(frame) + index), sof, eof, taken);
      if (!taken) break;
      ig_taken[frame] = index + 1;
      if (index == 0) ig_first_ns[frame] = $realtime;
      ig_last_ns[frame] = $realtime;
      if (ig_pace > 0) ig_idle(ig_pace);
      if (frame == stall_frame && index == 0) begin
        ig_idle(0);
        ingress_stalled = 1'b1;
        wait (!ingress_stalled);
      end
    end
    if (frame == abandon_frame) ig_idle(1);
  endtask

  // ---------------------------------------------------------------------------
  // Egress: eg_ready changes and pins are taken on the falling clk_core edge
  // ---------------------------------------------------------------------------

  localparam int READY_HIGH        = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_LOW         = 2;
  localparam int READY_TO_STATUS   = 3;
  localparam int READY_PAST_STATUS = 4;
  localparam int READY_STALLS      = 5;

  int         ready_mode       = 0;
  int         ready_percent    = 50;
  bit         eg_quiet         = 1'b0;
  bit         monitor_on       = 1'b0;
  logic       seen_valid       = 1'b0;
  logic       seen_ready       = 1'b0;
  logic       seen_sof         = 1'b0;
  logic       seen_eof         = 1'b0;
  logic [7:0] seen_data        = 8'h00;
  longint     egress_transfers = 0;
  longint     egress_cycles    = 0;
  longint     egress_starts    = 0;
  int         stall_cycles     = 0;
  int         page_stall_at    = 120;

  // READY_TO_STATUS holds the first status byte at the pins, READY_PAST_STATUS
  // the byte after it. READY_STALLS starts a stall of 1 to 400 eg_clk cycles
  // with a chance of about 0.02 per eg_clk cycle. In take() it adds one of 64
  // to 400 cycles at a random byte among the last 16 of every 128 of a frame,
  // so that egress often stops just short of a reorder buffer page boundary.
  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH:        eg_ready = 1'b1;
      READY_RANDOM:      eg_ready = $urandom_range(99) < ready_percent;
      READY_PAST_STATUS: eg_ready = 1'b1;
      READY_TO_STATUS: begin
        eg_ready = !(eg_valid && eg_eof);
        if (!eg_ready) ready_mode = READY_LOW;
      end
      READY_STALLS: begin
        if (stall_cycles == 0 && $urandom_range(99) == 0) stall_cycles = 2 * $urandom_range(1, 400);
        eg_ready = stall_cycles == 0;
        if (stall_cycles > 0) stall_cycles--;
      end
      default:           eg_ready = 1'b0;
    endcase
    seen_valid = eg_valid;
    seen_ready = eg_ready;
    seen_sof   = eg_sof;
    seen_eof   = eg_eof;
    seen_data  = eg_data;
    if (eg_quiet && eg_valid) fail("eg_valid high while the egress logic is in reset");
    if (monitor_on && !rst_n && $realtime - rst_fall_ns > 1.0) begin
      if (eg_valid || eg_sof || eg_eof || ig_ready || irq || spi_miso)
        fail($sformatf("outputs during rst_n: eg_valid %b eg_sof %b eg_eof %b ig_ready %b irq %b spi_miso %b",
                       eg_valid, eg_sof, eg_eof, ig_ready, irq, spi_miso));
      if (!hs_ce_n || !hs_we_n || !hs_oe_n || eg_clk || hs_clk)
        fail($sformatf("history bus or forwarded clocks active during rst_n: ce_n %b we_n %b oe_n %b eg_clk %b hs_clk %b",
                       hs_ce_n, hs_we_n, hs_oe_n, eg_clk, hs_clk));
    end
    if (monitor_on && rst_n && spi_cs_n && $realtime - spi_rise_ns > 20.0 && spi_miso) fail("spi_miso high while spi_cs_n is high");
    if (bus_idle_check && (!hs_ce_n || !hs_we_n)) fail("history bus active while the core is in reset");
  end


  // ---------------------------------------------------------------------------
  // Egress monitor
  // ---------------------------------------------------------------------------

  int receiving = -1;
  int received  = 0;
  logic [7:0]  frame_bytes [0:4095];
  int          next_expected = 0;

  bit         held_pending = 1'b0;
  logic [9:0] held_value   = 10'h000;
  bit         reset_window = 1'b0;

  // Once presented, a byte holds until it is taken.
  always @(posedge eg_clk) begin
    if (monitor_on) begin
      egress_cycles++;
      if (held_pending && !reset_window && rst_n && (!seen_valid || {seen_sof, seen_eof, seen_data} != held_value))
        fail($sformatf("egress byte %03h withdrawn or changed to %03h before it was taken", held_value, {seen_sof, seen_eof, seen_data}));
      held_pending = seen_valid && !seen_ready;
      held_value   = {seen_sof, seen_eof, seen_data};
      if (seen_valid && seen_ready && miss_run_on) take_miss_frame(seen_data, seen_sof, seen_eof);
      else if (seen_valid && seen_ready) take(seen_data, seen_sof, seen_eof);
    end
  end

  function automatic void close_frame(int frame, bit with_eof);
    int  length;
    int  start;
    bit  same;
    length = eg_length(frame);
    start  = eg_start(frame);
    same   = 1'b1;
    for (int index = 1; index < (with_eof ? received - 1 : received) && index < length - 1; index++) begin
      if (frame_bytes[index] != eg_byte(start + index)) same = 1'b0;
    end
    case (judged_as[frame])
      EXACT: begin
        if (!with_eof) fail($sformatf("frame %0d ended without eg_eof after %0d bytes", frame, received));
        else if (received != length) fail($sformatf("frame %0d has %0d bytes, expected %0d", frame, received, length));
        else if (frame_bytes[received - 1] != eg_byte(start + length - 1))
          fail($sformatf("frame %0d status %02h, expected %02h", frame, frame_bytes[received - 1], eg_byte(start + length - 1)));
      end
      // A literal run cut by an ingress reset: every whole literal in the
      // bytes taken, then a length and a decode error.
      TAKEN: begin
        int literals;
        literals = ig_taken[frame] < 2 ? 0 : 8 * (ig_taken[frame] - 2) / 9;
        if (!with_eof || !same || received != literals + 2 || frame_bytes[received - 1] != 8'h03)
          fail($sformatf("frame %0d cut after %0d bytes taken: %0d bytes, prefix %s, status %02h, expected %0d literals and status 03",
                         frame, ig_taken[frame], received, same ? "right" : "wrong", frame_bytes[received - 1], literals));
      end
      CUT: begin
        if (!with_eof || !same || received > length || frame_bytes[received - 1][1] != 1'b1)
          fail($sformatf("cut frame %0d: %0d bytes, prefix %s, status %02h, expected a prefix of %0d and a length error",
                         frame, received, same ? "right" : "wrong", frame_bytes[received - 1], length));
      end
      default: begin
        if (!same || received > length)
          fail($sformatf("frame %0d around a reset: %0d bytes, prefix %s", frame, received, same ? "right" : "wrong"));
        else if (with_eof && received == length && frame_bytes[received - 1] != eg_byte(start + length - 1)
                 && frame_bytes[received - 1] == 8'h00)
          fail($sformatf("frame %0d around a reset: status 00, expected %02h", frame, eg_byte(start + length - 1)));
        else if (with_eof && received < length && frame_bytes[received - 1] == 8'h00)
          fail($sformatf("frame %0d around a reset: shortened to %0d bytes with status 00", frame, received));
      end
    endcase
    delivered[frame]   = 1'b1;
    whole[frame]       = with_eof && received == length;
    ended[frame]       = with_eof;
    status_seen[frame] = frame_bytes[received - 1];
    eg_last_ns[frame]  = $realtime;
    frames_delivered++;
    receiving          = -1;
  endfunction

  function automatic void take(logic [7:0] value, logic sof, logic eof);
    egress_transfers++;
    if (eof && ready_mode == READY_PAST_STATUS) ready_mode = READY_LOW;
    if (ready_mode == READY_STALLS && !sof && received % 128 == page_stall_at) begin
      stall_cycles  = 2 * $urandom_range(64, 400);
      page_stall_at = 112 + $urandom_range(15);
    end
    if (trace) $display("egress %02h%s%s at %0.1f ns", value, sof ? " sof" : "", eof ? " eof" : "", $realtime);
    if (sof) egress_starts++;
    if (sof) begin
      if (receiving >= 0) begin
        if (judged_as[receiving] != LENIENT) fail($sformatf("eg_sof inside frame %0d", receiving));
        close_frame(receiving, 1'b0);
      end
      while (next_expected < frames_presented && (judged_as[next_expected] == ABSENT
             || judged_as[next_expected] == LENIENT && context_of(next_expected) != value)) begin
        if (judged_as[next_expected] == LENIENT) frames_skipped++;
        next_expected++;
      end
      if (next_expected >= frames_presented) begin
        fail($sformatf("frame with context %0d, but no frame is due", value));
        return;
      end
      if (context_of(next_expected) != value) begin
        fail($sformatf("frame with context %0d, expected frame %0d of context %0d", value, next_expected, context_of(next_expected)));
        next_expected++;
        return;
      end
      receiving                = next_expected;
      eg_first_ns[receiving]   = $realtime;
      next_expected++;
      received                 = 1;
      frame_bytes[0]           = value;
    end else begin
      if (receiving < 0) begin
        fail($sformatf("egress byte %02h outside a frame", value));
        return;
      end
      if (received >= 4096) begin
        fail($sformatf("frame %0d longer than 4,096 bytes", receiving));
        return;
      end
      if (judged_as[receiving] == EXACT && !eof) begin
        if (received >= eg_length(receiving) - 1)
          fail($sformatf("frame %0d: byte %0d beyond its %0d decoded bytes", receiving, received, eg_length(receiving) - 2));
        else if (value != eg_byte(eg_start(receiving) + received))
          fail($sformatf("frame %0d byte %0d is %02h, expected %02h", receiving, received, value, eg_byte(eg_start(receiving) + received)));
      end
      if (received == 1) eg_data_ns[receiving] = $realtime;
      frame_bytes[received] = value;
      received++;
    end
    if (eof && receiving >= 0) close_frame(receiving, 1'b1);
  endfunction

  // Waits until every frame presented so far has left egress or may have been dropped.
  task automatic wait_delivered(realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    forever begin
      int missing;
      missing = 0;
      for (int frame = 0; frame < frames_presented; frame++) begin
        if (!delivered[frame] && judged_as[frame] != LENIENT && judged_as[frame] != ABSENT) missing++;
      end
      if (missing == 0) return;
      if ($realtime > deadline) begin
        fail($sformatf("%0d frames still missing on egress after %0.1f ns", missing, limit_ns));
        return;
      end
      #100;
    end
  endtask

  task automatic wait_bus_idle(realtime span_ns);
    realtime quiet_since;
    quiet_since = $realtime;
    while ($realtime - quiet_since < span_ns) begin
      @(negedge clk_core);
      if (!hs_ce_n) quiet_since = $realtime;
    end
  endtask

  // ---------------------------------------------------------------------------
  // SPI host: mode 0, 32 bits, 10 MHz
  // ---------------------------------------------------------------------------

  bit      spi_quiet_ends   = 1'b0;
  realtime spi_last_edge_ns = 0.0;
  longint  spi_transfers    = 0;
  int      spi_cut_bit      = -1;
  int      spi_bits         = 32;
  realtime spi_cut_low_ns   = 60.0;
  int      spi_pause_edges  = -1;
  bit      spi_paused       = 1'b0;
  bit      spi_resume       = 1'b0;

  // spi_cut_bit >= 0 pulls rst_n low after that many bits and clocks on to
  // the end, so that the cut transfer can be checked as ignored. spi_miso
  // is 0 in bits 31 to 16 and in the data bits of a write. spi_pause_edges
  // >= 0 holds spi_sck low after that many rising edges until spi_resume
  // is set, so that a run can place the request edge on a chosen cycle.
  task automatic spi_transfer(input logic write, input logic [6:0] address, input logic [15:0] value,
                              output logic [15:0] data);
    logic [31:0] word;
    bit          check_miso;
    check_miso = spi_cut_bit < 0;
    word     = {write, address, 8'h00, value};
    data     = 16'h0000;
    spi_cs_n = 1'b0;
    #50;
    for (int index = 31; index >= 32 - spi_bits; index--) begin
      spi_mosi = index >= 0 ? word[index & 31] : 1'b1;
      if (31 - index == spi_cut_bit) begin
        rst_n = 1'b0;
        #(spi_cut_low_ns);
        rst_n = 1'b1;
      end
      #50;
      if (31 - index == spi_pause_edges) begin
        spi_paused = 1'b1;
        wait (spi_resume);
        spi_paused      = 1'b0;
        spi_resume      = 1'b0;
        spi_pause_edges = -1;
      end
      if (index < 16 && index >= 0) data[index] = spi_miso;
      if (check_miso && index >= 0 && (index >= 16 || write) && spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b in bit %0d of a %s of register %02h", spi_miso, index, write ? "write" : "read", address));
      if (index == 0 && spi_quiet_ends) begin
        ig_quiet = 1'b0;
        eg_quiet = 1'b0;
      end
      if (index == 0) spi_last_edge_ns = $realtime;
      spi_sck = 1'b1;
      #50;
      spi_sck = 1'b0;
    end
    #50;
    spi_cs_n       = 1'b1;
    spi_mosi       = 1'b0;
    spi_cut_bit    = -1;
    spi_bits       = 32;
    spi_quiet_ends = 1'b0;
    spi_transfers++;
    #100;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    spi_transfer(1'b1, address, value, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1'b0, address, 16'h0000, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] wanted, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) != (wanted & mask)) fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, address, value, wanted, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  realtime run_limit_ns = 4000000.0;

  initial begin
    longint last_in;
    longint last_out;
    longint last_spi;
    longint last_bus;
    int     still;
    run_limit_ns = 4000000.0;
    still        = 0;
    forever begin
      #50000;
      if (ingress_transfers == last_in && egress_transfers == last_out && spi_transfers == last_spi
          && memory.reads + memory.writes == last_bus)
        still++;
      else
        still = 0;
      last_in  = ingress_transfers;
      last_out = egress_transfers;
      last_spi = spi_transfers;
      last_bus = memory.reads + memory.writes;
      if (still >= 8) begin
        $display("ERROR no transfer on any port for 400 us; frame %0d presented at byte %0d, %0d of %0d delivered",
                 ig_frame, ig_position, frames_delivered, frame_count);
        $display("BENCH FAIL: watchdog in %s", test);
        $finish;
      end
      if ($realtime > run_limit_ns) begin
        $display("BENCH FAIL: watchdog in %s after %0.1f ns", test, $realtime);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic load_case(string name);
    for (int index = 0; index < CASE_WORDS; index++) case_words[index] = 32'h0;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0] != 32'h5a5a0001) begin
      $display("BENCH FAIL: tests/cases/%s.hex missing or not a case", name);
      $finish;
    end
    frame_count = case_words[1];
  endtask

  // rst_n falls after time 0, so that every asynchronous reset sees an edge
  // from a random start. The SPI shift logic is reset by spi_cs_n high
  // instead, so a pulse of spi_cs_n without spi_sck edges comes first.
  task automatic chip_reset();
    if ($realtime < 5.0) begin
      #1;
      spi_cs_n = 1'b0;
      #2;
      spi_cs_n = 1'b1;
      #2;
    end
    rst_n = 1'b0;
    #200;
    @(negedge clk_core);
    rst_n = 1'b1;
    #100;
  endtask

  bit later_phase = 1'b0;

  // Sends frames first to last, waiting where a frame asks for it. Frames
  // kept for a later step go only in that step.
  task automatic send_frames(int first, int last);
    for (int frame = first; frame <= last; frame++) begin
      if (flag(frame, LATER) && !later_phase) continue;
      if (flag(frame, DRAIN)) begin
        ig_idle(0);
        wait_delivered(2000000.0);
        wait_bus_idle(1000.0);
        @(negedge ig_clk);
      end
      if (flag(frame, STALL)) fork
        begin
          ready_mode = READY_LOW;
          #40000;
          ready_mode = READY_HIGH;
        end
      join_none
      if (flag(frame, HOLD)) fork
        hold_egress(frame);
      join_none
      send_frame(frame);
    end
    ig_idle(0);
  endtask

  task automatic check_all_delivered(realtime limit_ns);
    wait_delivered(limit_ns);
    #5000;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame >= frames_presented && flag(frame, LATER)) continue;
      if (!delivered[frame] && judged_as[frame] != LENIENT && judged_as[frame] != ABSENT) fail($sformatf("frame %0d never left egress", frame));
    end
    if (receiving >= 0 && judged_as[receiving] != LENIENT) fail($sformatf("frame %0d still open on egress", receiving));
  endtask

  // Holds egress from the given frame on until ig_ready has been low for
  // 1,000 core cycles. Eight frames fill the frame queue, so the ninth one
  // waits at ingress.
  task automatic hold_egress(int first);
    int low_cycles;
    int started;
    int complete;
    ready_mode = READY_LOW;
    low_cycles = 0;
    while (low_cycles < 1000) begin
      @(negedge clk_core);
      low_cycles = ig_ready ? 0 : low_cycles + 1;
    end
    started  = 0;
    complete = 0;
    for (int frame = first; frame < frames_presented; frame++) begin
      if (ig_first_ns[frame] > 0) started++;
      if (ig_first_ns[frame] > 0 && ig_frame != frame) complete++;
    end
    $display("egress held: %0d frames started and %0d taken whole at ingress", started, complete);
    if (complete != 8) fail($sformatf("%0d frames taken whole at ingress with egress held, expected 8", complete));
    if (frames_delivered != first) fail("a frame left egress while eg_ready was low");
    ready_mode = READY_HIGH;
  endtask

  // Misses and the context of each spill, against the model's slots, which
  // are used least recently first. Only for runs without a reset, and
  // counted from the chip reset before the run.
  int spills_base = 0;

  task automatic check_residency();
    int misses;
    int spills;
    misses = 0;
    spills = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (judged_as[frame] == ABSENT) continue;
      if (flag(frame, MISS)) misses++;
      if (victim_of(frame) != 0) begin
        if (spills_base + spills < memory.spills && memory.spilled[spills_base + spills] != 8'(victim_of(frame) - 1))
          fail($sformatf("spill %0d, at the miss of frame %0d, wrote context %0d, expected %0d",
                         spills, frame, memory.spilled[spills_base + spills], victim_of(frame) - 1));
        spills++;
      end
    end
    if (memory.spills - spills_base != spills)
      fail($sformatf("%0d spills on the history bus, expected %0d", memory.spills - spills_base, spills));
    expect_register(REG_MISSES, 16'hffff, 16'(misses), "MISSES");
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  bit      measuring        = 1'b0;
  longint  bus_cycles       = 0;
  bit      test_checking    = 1'b0;
  realtime load_start       = 0.0;
  longint  window_cycles    = 0;
  longint  window_transfers = 0;

  task automatic run_workload();
    int      first;
    int      fills_before;
    realtime idle_start;
    realtime idle_end;
    longint  last_cycles;
    longint  last_transfers;

    first = 0;
    while (first < frame_count && !flag(first, MEASURE)) first++;
    ready_mode = READY_HIGH;

    // With +ready_percent the copy units stall on a full reorder buffer
    // with reads in flight, and the egress figures no longer apply.
    if ($value$plusargs("ready_percent=%d", ready_percent)) ready_mode = READY_RANDOM;
    send_frames(0, first - 1);
    ig_idle(0);
    wait_delivered(3000000.0);
    wait_bus_idle(1000.0);

    // bus time counted from the first measured header on
    fills_before = memory.fills;
    bus_cycles   = 0;
    measuring    = 1'b1;
    fork
      while (measuring) begin
        @(negedge clk_core);
        if (!hs_ce_n) bus_cycles++;
      end
    join_none

    fork
      send_frames(first, frame_count - 1);
      begin
        wait (receiving == first);
        load_start       = $realtime;
        window_cycles    = egress_cycles - 1;
        window_transfers = egress_transfers - 1;
      end
    join
    wait_delivered(3000000.0);
    last_cycles    = egress_cycles;
    last_transfers = egress_transfers;
    window_cycles    = last_cycles - window_cycles;
    window_transfers = last_transfers - window_transfers;
    wait_bus_idle(1000.0);
    measuring = 1'b0;

    begin
      int misses;
      int frames;
      misses = memory.fills - fills_before;
      frames = frame_count - first;
      $display("FIGURE egress_busy_pct %0.2f", 100.0 * window_transfers / window_cycles);
      $display("FIGURE miss_pct %0.2f", 100.0 * misses / frames);
      $display("FIGURE miss_bus_cycles %0.1f", misses > 0 ? 1.0 * bus_cycles / misses : 0.0);
      $display("FIGURE load_start_ns %0.0f", load_start);
      $display("FIGURE load_end_ns %0.0f", eg_last_ns[frame_count - 1]);
      $display("workload: %0d frames, %0d fills, %0d bus cycles, %0d of %0d egress cycles busy",
               frames, misses, bus_cycles, window_transfers, window_cycles);
    end
    check_all_delivered(100000.0);

    // idle with clocks running
    idle_start     = $realtime;
    last_transfers = egress_transfers;
    bus_cycles     = memory.reads + memory.writes;
    #5000;
    idle_end = $realtime;
    if (egress_transfers != last_transfers || memory.reads + memory.writes != bus_cycles) fail("activity during the idle stretch");
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_end);
  endtask

  // ---------------------------------------------------------------------------
  // Domain resets in mid-traffic
  // ---------------------------------------------------------------------------

  int      trigger_frame = 0;
  realtime release_ns    = 0.0;

  function automatic void mark_in_flight();
    for (int frame = 0; frame < frames_presented; frame++) begin
      if (!delivered[frame] && judged_as[frame] != ABSENT) judged_as[frame] = LENIENT;
    end
  endfunction

  task automatic wait_egress_of(int frame, int bytes);
    wait (receiving == frame && received >= bytes);
  endtask

  // The write takes effect within 8 core cycles of its last edge and ig_ready
  // falls within 4 ig_clk cycles more, both less than the 150 ns that
  // spi_write waits after that edge.
  task automatic ingress_reset();
    logic [15:0] status;
    @(trigger_reached);
    judged_as[trigger_frame] = CUT;
    spi_write(REG_CTRL, 16'h0001);
    ig_quiet      = 1'b1;
    abandon_frame = ig_frame;
    spi_read(REG_STATUS, status);
    if (status[0] != 1'b1) fail($sformatf("STATUS %04h during the ingress reset", status));
    #2000;
    spi_quiet_ends = 1'b1;
    spi_write(REG_CTRL, 16'h0000);
    release_ns = spi_last_edge_ns;
    wait (ig_frame == trigger_frame + 1 && ig_first_ns[trigger_frame + 1] > 0);
    $display("ingress reset: first byte taken %0.1f ns after the release write", ig_first_ns[trigger_frame + 1] - release_ns);
    expect_register(REG_STATUS, 16'h0007, 16'h0000, "after the ingress reset");
  endtask

  // eg_valid falls within 2 eg_clk cycles after the write takes effect. The
  // reset lasts long enough for the rest of the dropped frame to be read
  // out of the reorder buffer, so the next frame starts right after it.
  task automatic egress_reset();
    logic [15:0] status;
    longint      starts;
    wait_egress_of(trigger_frame, 120);
    judged_as[trigger_frame] = LENIENT;
    reset_window = 1'b1;
    spi_write(REG_CTRL, 16'h0004);
    eg_quiet = 1'b1;
    spi_read(REG_STATUS, status);
    if (status[2] != 1'b1) fail($sformatf("STATUS %04h during the egress reset", status));
    #25000;
    spi_quiet_ends = 1'b1;
    starts = egress_starts;
    spi_write(REG_CTRL, 16'h0000);
    while (egress_starts == starts && $realtime < spi_last_edge_ns + 1500.0) @(negedge clk_core);
    if (egress_starts == starts) fail("no frame started on egress within 1.5 us after the egress reset");
    reset_window = 1'b0;
    expect_register(REG_STATUS, 16'h0007, 16'h0000, "after the egress reset");
  endtask

  // The ingress domain is reset with the core, so the open frame is dropped
  // and the next one waits with ig_valid high for the first ig_ready.
  task automatic core_reset();
    logic [15:0] status;
    logic [15:0] value;
    longint      starts;
    wait_egress_of(trigger_frame, 120);
    mark_in_flight();
    reset_window = 1'b1;
    spi_write(REG_CTRL, 16'h0002);
    mark_in_flight();
    bus_idle_check = 1'b1;
    ig_quiet      = 1'b1;
    abandon_frame = ig_frame;
    spi_read(REG_STATUS, status);
    if (status[1] != 1'b1) fail($sformatf("STATUS %04h during the core reset", status));
    starts = egress_starts;
    #2000;
    if (egress_starts != starts) fail("a frame started on egress while the core was in reset");
    bus_idle_check = 1'b0;
    spi_quiet_ends = 1'b1;
    spi_write(REG_CTRL, 16'h0000);
    release_ns = spi_last_edge_ns;

    // first transfers after the core reset, with one frame arriving
    spi_read(REG_FRAMES_IN, value);
    if (value > 1) fail($sformatf("FRAMES_IN %0d right after the core reset, with one frame since", value));
    expect_register(REG_FRAMES_OUT, 16'hffff, 16'h0000, "FRAMES_OUT right after the core reset");
    expect_register(REG_ERRORS, 16'hffff, 16'h0000, "ERRORS right after the core reset");
    reset_window = 1'b0;
    expect_register(REG_STATUS, 16'h0007, 16'h0000, "after the core reset");
  endtask

  // The host holds CTRL bit 1 until STATUS shows the core in reset. With no
  // frame in the chip, the first STATUS read after the release must show it
  // idle, which also needs the ingress release pointers back at zero.
  task automatic idle_core_reset(string what);
    spi_write(REG_CTRL, 16'h0002);
    ig_quiet       = 1'b1;
    bus_idle_check = 1'b1;
    expect_register(REG_STATUS, 16'h0002, 16'h0002, {"STATUS during the core reset ", what});
    bus_idle_check = 1'b0;
    spi_quiet_ends = 1'b1;
    spi_write(REG_CTRL, 16'h0000);
    expect_register(REG_STATUS, 16'h000f, 16'h0008, {"STATUS right after the core reset ", what});
    expect_register(REG_FRAMES_IN, 16'hffff, 16'h0000, {"FRAMES_IN after the core reset ", what});
  endtask

  task automatic chip_reset_in_traffic();
    logic [15:0] value;
    wait_egress_of(trigger_frame, 120);
    #3.3;
    mark_in_flight();
    abandon_frame = ig_frame;
    reset_window  = 1'b1;
    rst_n         = 1'b0;
    ig_quiet      = 1'b1;
    eg_quiet      = 1'b1;
    #300;
    rst_n      = 1'b1;
    release_ns = $realtime;
    ig_quiet   = 1'b0;
    eg_quiet   = 1'b0;

    // first SPI access right after the reset
    #2;
    spi_read(REG_ID, value);
    if (value != (16'h5300 | lzs_pkg::COPY_UNITS)) fail($sformatf("ID %04h right after rst_n", value));
    reset_window = 1'b0;
    expect_register(REG_SCRATCH, 16'hffff, 16'h0000, "SCRATCH after rst_n");
    spi_write(REG_SCRATCH, 16'h1234);
    expect_register(REG_SCRATCH, 16'hffff, 16'h1234, "SCRATCH written after rst_n");
  endtask

  // Counters against the frames that arrived after release_ns.
  task automatic check_counters(string what);
    int arrived;
    int left;
    int failed;
    arrived = 0;
    left    = 0;
    failed  = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (judged_as[frame] != ABSENT && ig_first_ns[frame] > release_ns) begin
        arrived++;
        if (ended[frame]) begin
          left++;
          if (status_seen[frame] != 8'h00) failed++;
        end
      end
    end
    expect_register(REG_FRAMES_IN, 16'hffff, arrived, {what, ": FRAMES_IN"});
    expect_register(REG_FRAMES_OUT, 16'hffff, left, {what, ": FRAMES_OUT"});
    expect_register(REG_ERRORS, 16'hffff, failed, {what, ": ERRORS"});
  endtask

  task automatic run_resets(string which);
    trigger_frame = 0;
    while (trigger_frame < frame_count && !flag(trigger_frame, TRIGGER)) trigger_frame++;
    ready_mode = READY_HIGH;

    // a core or chip reset may cut a spill or fill
    burst_check = which == "rst_ingress" || which == "rst_egress";

    // a frame with one byte open at an ingress reset leaves no trace
    if (which == "rst_ingress") begin
      bit taken;
      ig_put(8'hab, 1'b1, 1'b0, taken);
      ig_idle(0);
      spi_write(REG_CTRL, 16'h0001);
      ig_quiet = 1'b1;
      expect_register(REG_STATUS, 16'h0001, 16'h0001, "STATUS during the first ingress reset");
      spi_quiet_ends = 1'b1;
      spi_write(REG_CTRL, 16'h0000);
    end
    fork
      send_frames(0, frame_count - 1);
      case (which)
        "rst_ingress": ingress_reset();
        "rst_egress":  egress_reset();
        "rst_core":    core_reset();
        default:       chip_reset_in_traffic();
      endcase
    join
    check_all_delivered(1000000.0);
    case (which)
      "rst_ingress": begin
        if (!delivered[trigger_frame]) fail("the frame cut by the ingress reset never left egress");
        release_ns = 0.0;
        check_counters(which);
      end
      "rst_egress": begin
        if (whole[trigger_frame]) fail("the frame on egress at the egress reset left whole");
        release_ns = 0.0;
        check_counters(which);
      end
      default: check_counters(which);
    endcase

    // Two core resets on an idle chip. Only the short frame between them
    // releases ingress words, so the second reset finds the release
    // pointers a few words above zero.
    if (which == "rst_core") begin
      idle_core_reset("on an idle chip");
      later_phase = 1'b1;
      send_frames(frame_count - 1, frame_count - 1);
      check_all_delivered(200000.0);
      #2000;
      expect_register(REG_FRAMES_IN, 16'hffff, 16'h0001, "FRAMES_IN after the frame between the idle core resets");
      idle_core_reset("after one short frame");
    end

    if (which == "rst_chip") begin
      logic [15:0] value;

      // a write cut by rst_n is ignored to its end
      spi_write(REG_SCRATCH, 16'h5a5a);
      expect_register(REG_SCRATCH, 16'hffff, 16'h5a5a, "SCRATCH before the cut write");
      spi_cut_bit    = 20;
      spi_cut_low_ns = 60.0;
      spi_write(REG_SCRATCH, 16'hbeef);
      expect_register(REG_SCRATCH, 16'hffff, 16'h0000, "SCRATCH after a write cut by rst_n");
      spi_read(REG_ID, value);
      if (value != (16'h5300 | lzs_pkg::COPY_UNITS)) fail($sformatf("ID %04h after the cut write", value));

      // A short rst_n between two edges of a slow ig_clk, with the event
      // pointers away from zero. The core leaves reset before ig_clk rises
      // again, so it sees the ingress side's pointers as rst_n left them.
      later_phase = 1'b1;
      send_frames(frame_count - 2, frame_count - 2);
      wait_delivered(200000.0);
      ingress_half = 400.0;
      @(posedge ig_clk);
      #200;
      rst_n = 1'b0;
      #40;
      rst_n = 1'b1;
      #3000;
      ingress_half = 8.685;
      #1000;
      expect_register(REG_FRAMES_IN, 16'hffff, 16'h0000, "FRAMES_IN after a short rst_n on a slow ig_clk");
      send_frames(frame_count - 1, frame_count - 1);
      check_all_delivered(200000.0);
      expect_register(REG_FRAMES_IN, 16'hffff, 16'h0001, "FRAMES_IN after one more frame");
    end
    $display("%s: %0d frames delivered, %0d dropped around the reset", which, frames_delivered, frames_skipped);
  endtask

  // ---------------------------------------------------------------------------
  // Register map and sensor
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    logic [15:0] value;
    logic [15:0] first_result;
    realtime     limit;

    expect_register(REG_ID, 16'hffff, 16'h5300 | lzs_pkg::COPY_UNITS, "ID");
    expect_register(REG_CTRL, 16'hffff, 16'h0000, "CTRL after rst_n");
    expect_register(REG_STATUS, 16'h000f, 16'h0008, "STATUS idle");
    expect_register(REG_IRQ_STATUS, 16'h0007, 16'h0000, "IRQ_STATUS after rst_n");
    expect_register(REG_IRQ_ENABLE, 16'h0007, 16'h0000, "IRQ_ENABLE after rst_n");
    for (int index = 0; index < 4; index++) begin
      logic [15:0] pattern;
      pattern = index == 0 ? 16'hffff : index == 1 ? 16'h0000 : index == 2 ? 16'ha5a5 : 16'h5a5a;
      spi_write(REG_SCRATCH, pattern);
      expect_register(REG_SCRATCH, 16'hffff, pattern, "SCRATCH");
    end
    spi_write(REG_ID, 16'h0000);
    expect_register(REG_ID, 16'hffff, 16'h5300 | lzs_pkg::COPY_UNITS, "ID after a write");
    spi_write(REG_STATUS, 16'hffff);
    expect_register(REG_STATUS, 16'hffff, 16'h0008, "STATUS after a write");
    spi_write(REG_FRAMES_IN, 16'h1234);
    expect_register(REG_FRAMES_IN, 16'hffff, 16'h0000, "FRAMES_IN after a write");

    // unnamed bits and unmapped addresses
    spi_write(REG_CTRL, 16'hfff0);
    expect_register(REG_CTRL, 16'hffff, 16'h0000, "CTRL unnamed bits");
    spi_write(REG_IRQ_ENABLE, 16'hfff8);
    expect_register(REG_IRQ_ENABLE, 16'hffff, 16'h0000, "IRQ_ENABLE unnamed bits");
    spi_write(7'h0B, 16'hffff);
    expect_register(7'h0B, 16'hffff, 16'h0000, "unmapped address 0B");
    spi_write(7'h7F, 16'hffff);
    expect_register(7'h7F, 16'hffff, 16'h0000, "unmapped address 7F");
    expect_register(REG_SCRATCH, 16'hffff, 16'h5a5a, "SCRATCH after writes elsewhere");

    // 31 edges are ignored, edges after the 32nd too
    spi_bits = 31;
    spi_write(REG_SCRATCH, 16'h1111);
    expect_register(REG_SCRATCH, 16'hffff, 16'h5a5a, "SCRATCH after a write of 31 bits");
    spi_bits = 40;
    spi_write(REG_SCRATCH, 16'h2222);
    expect_register(REG_SCRATCH, 16'hffff, 16'h2222, "SCRATCH after a write of 40 bits");
    spi_write(REG_IRQ_ENABLE, 16'h0007);
    expect_register(REG_IRQ_ENABLE, 16'h0007, 16'h0007, "IRQ_ENABLE");
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    if (irq !== 1'b0) fail("irq high with nothing pending");

    // traffic, then the counters
    ready_mode = READY_HIGH;
    send_frames(0, frame_count - 1);
    check_all_delivered(200000.0);
    #2000;
    expect_register(REG_FRAMES_IN, 16'hffff, 16'd5, "FRAMES_IN");
    expect_register(REG_FRAMES_OUT, 16'hffff, 16'd5, "FRAMES_OUT");
    expect_register(REG_MISSES, 16'hffff, 16'd3, "MISSES");
    expect_register(REG_ERRORS, 16'hffff, 16'd2, "ERRORS");
    expect_register(REG_IRQ_STATUS, 16'h0003, 16'h0003, "IRQ_STATUS after errors");
    if (irq !== 1'b0) fail("irq high while IRQ_ENABLE is 0");
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    #1000;
    if (irq !== 1'b1) fail("irq low with a decode error pending and enabled");
    spi_write(REG_IRQ_STATUS, 16'h0001);
    expect_register(REG_IRQ_STATUS, 16'h0003, 16'h0002, "IRQ_STATUS after clearing bit 0");
    #1000;
    if (irq !== 1'b0) fail("irq high after its status bit was cleared");
    spi_write(REG_IRQ_STATUS, 16'h0002);
    expect_register(REG_IRQ_STATUS, 16'h0003, 16'h0000, "IRQ_STATUS after clearing bit 1");

    // sensor
    expect_register(REG_SENSOR, 16'h8000, 16'h0000, "SENSOR before any conversion");

    // The enable stays up for about 4.4 us, so that exactly one conversion
    // ends while it is up: the first one ends 2.8 to 3.4 us after it rises,
    // the second one 2.8 us later. The model's results count up from 155.
    spi_write(REG_CTRL, 16'h0008);
    #1000;
    spi_write(REG_CTRL, 16'h0000);
    #5000;
    expect_register(REG_SENSOR, 16'hffff, 16'h8155, "SENSOR after a single conversion");
    expect_register(REG_IRQ_STATUS, 16'h0007, 16'h0004, "IRQ_STATUS after a single conversion");
    spi_write(REG_IRQ_STATUS, 16'h0004);
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    spi_write(REG_CTRL, 16'h0008);
    expect_register(REG_CTRL, 16'h000f, 16'h0008, "CTRL with the sensor enabled");
    limit = $realtime + 100000.0;
    do begin
      spi_read(REG_IRQ_STATUS, value);
    end while (!value[2] && $realtime < limit);
    if (!value[2]) fail("no sensor result within 100 us");
    #1000;
    if (irq !== 1'b1) fail("irq low with a sensor result pending and enabled");
    spi_read(REG_SENSOR, first_result);
    if (!first_result[15] || first_result[9:0] < 10'h155 || first_result[9:0] > 10'h175)
      fail($sformatf("SENSOR %04h, expected a valid result from 155 on", first_result));
    spi_write(REG_IRQ_STATUS, 16'h0004);
    limit = $realtime + 100000.0;
    do begin
      spi_read(REG_IRQ_STATUS, value);
    end while (!value[2] && $realtime < limit);
    spi_read(REG_SENSOR, value);
    if (!value[15] || value[9:0] <= first_result[9:0]) fail($sformatf("SENSOR %04h after %04h, expected a later result", value, first_result));

    // disabled, the sensor keeps its last result
    spi_write(REG_CTRL, 16'h0000);
    spi_read(REG_SENSOR, first_result);
    spi_write(REG_IRQ_STATUS, 16'h0004);
    #20000;
    expect_register(REG_SENSOR, 16'hffff, first_result, "SENSOR after the sensor was disabled");
    expect_register(REG_IRQ_STATUS, 16'h0004, 16'h0000, "IRQ_STATUS with the sensor disabled");
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    expect_register(REG_STATUS, 16'h000f, 16'h0008, "STATUS idle at the end");
  endtask

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------

  // test_mode changes only while rst_n is low.
  task automatic run_test_mode();
    monitor_on   = 1'b0;
    rst_n        = 1'b0;
    #50;
    core_half    = 20.0;
    ingress_half = 20.0;
    test_mode    = 1'b1;
    bus_quiet    = 1'b1;
    #100;
    rst_n        = 1'b1;
    test_checking = 1'b1;
    fork
      while (test_checking) begin
        @(posedge clk_core);
        #5;
        if (!hs_ce_n || !hs_we_n || !hs_oe_n) fail("history bus control active in test mode");
        probe_zero = 1'b0;
        #10;
        if (hs_data !== 16'hffff) fail($sformatf("hs_data driven to %04h in test mode (pulled high)", hs_data));
        probe_zero = 1'b1;
        #10;
        if (hs_data !== 16'h0000) fail($sformatf("hs_data driven to %04h in test mode (probe low)", hs_data));
        probe_zero = 1'b0;
      end
    join_none

    // shift and capture with every scan input moving
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(negedge clk_core);
      scan_en  = cycle % 50 < 40;
      ig_data  = 8'($urandom);
      ig_valid = 1'($urandom);
      ig_sof   = 1'($urandom);
      ig_eof   = 1'($urandom);
      spi_mosi = 1'($urandom);
      spi_cs_n = 1'($urandom);
      eg_ready = 1'($urandom);
      spi_sck  = 1'b1;
      #20;
      spi_sck  = 1'b0;
      if (cycle == 300) rst_n = 1'b0;
      if (cycle == 310) rst_n = 1'b1;
    end
    test_checking = 1'b0;
    #50;
    scan_en  = 1'b0;
    ig_valid = 1'b0;
    ig_sof   = 1'b0;
    ig_eof   = 1'b0;
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    rst_n    = 1'b0;
    #50;
    test_mode    = 1'b0;
    bus_quiet    = 1'b0;
    core_half    = core_period / 2.0;
    ingress_half = 8.685;
    #100;

    // functional again after a reset
    chip_reset();
    monitor_on = 1'b1;
    ready_mode = READY_HIGH;
    expect_register(REG_SCRATCH, 16'hffff, 16'h0000, "SCRATCH after test mode");
    send_frames(0, frame_count - 1);
    check_all_delivered(200000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Decode rate of one unit
  // ---------------------------------------------------------------------------

  // The second frame can only enter the ingress buffer once the first one
  // has been decoded and its words released, so the pause in its ingress
  // shows when the first frame's decode ended.
  realtime resumed     = 0.0;
  realtime paused_from = 0.0;
  realtime longest     = 0.0;

  task automatic run_rate();
    ready_mode = READY_HIGH;
    fork
      send_frames(0, frame_count - 1);
      begin
        realtime previous;
        resumed  = 0;
        longest  = 0;
        previous = 0;
        wait (ig_frame == 1);
        while (ig_frame == 1) begin
          @(negedge ig_clk);
          if (ig_last_ns[1] != previous) begin
            if (previous > 0 && ig_last_ns[1] - previous > longest) begin
              longest = ig_last_ns[1] - previous;
              resumed = ig_last_ns[1];
              paused_from = previous;
            end
            previous = ig_last_ns[1];
          end
        end
      end
    join
    check_all_delivered(200000.0);
    begin
      real cycles;
      cycles = (resumed - ig_last_ns[0]) / (2.0 * core_half);
      $display("rate: frame 1 paused %0.0f ns, resumed %0.1f core cycles after frame 0 ended", 1.0 * longest, cycles);
      $display("FIGURE rate_release_cycles %0.1f", cycles);
      if (cycles > 1810.0 + 180.0) fail($sformatf("a 1,810-byte literal run took %0.0f core cycles to release", cycles));
      cycles = (eg_last_ns[0] - ig_last_ns[0]) / (2.0 * core_half);
      $display("FIGURE rate_latency_cycles %0.1f", cycles);
      cycles = (eg_last_ns[0] - eg_data_ns[0]) / (2.0 * core_half);
      $display("FIGURE rate_egress_cycles %0.1f", cycles);
      if (cycles > 2.0 * 1811.0 + 40.0) fail($sformatf("egress of 1,811 bytes after the first decoded one took %0.0f core cycles", cycles));
    end

    // The window load delays the first byte by about 15 cycles, less the
    // first fetch, and a reset frame skips it. The last eight frames are
    // literal runs on an idle chip, in turn with a load and with the reset
    // flag, so that the ingress and egress phases average out.
    begin
      real loaded_cycles;
      real empty_cycles;
      loaded_cycles = 0.0;
      empty_cycles  = 0.0;
      for (int frame = frame_count - 8; frame < frame_count; frame++) begin
        real cycles;
        cycles = (eg_data_ns[frame] - ig_last_ns[frame]) / (2.0 * core_half) / 4.0;
        if (ig_byte(ig_start(frame) + 1) != 8'((frame - frame_count) & 1))
          fail($sformatf("rate case: frame %0d has the wrong reset flag", frame));
        if ((frame - frame_count) % 2 == 0) loaded_cycles += cycles;
        else empty_cycles += cycles;
      end
      $display("rate: first byte %0.1f core cycles after ingress with a window load, %0.1f without", loaded_cycles, empty_cycles);
      $display("FIGURE rate_window_load_cycles %0.1f", loaded_cycles - empty_cycles);
      if (loaded_cycles - empty_cycles < 4.5)
        fail($sformatf("reset frame's first byte %0.1f core cycles after ingress, %0.1f with a window load; the load must be skipped",
                       empty_cycles, loaded_cycles));
    end
  endtask

  // ---------------------------------------------------------------------------
  // MISSES past bit 12
  // ---------------------------------------------------------------------------

  // Each frame is a header with the clear flag and an end marker alone, and
  // the contexts cycle through all 256, so every frame misses and none fills.
  localparam int MISS_FRAMES = 4100;

  bit miss_run_on    = 1'b0;
  int miss_delivered = 0;
  bit miss_open      = 1'b0;

  function automatic void take_miss_frame(logic [7:0] value, logic sof, logic eof);
    egress_transfers++;
    if (!miss_open) begin
      if (!sof || eof || value != 8'(miss_delivered))
        fail($sformatf("miss frame %0d: egress %02h sof %b eof %b, expected context %02h with eg_sof",
                       miss_delivered, value, sof, eof, 8'(miss_delivered)));
      miss_open = 1'b1;
    end else begin
      if (sof || !eof || value != 8'h00)
        fail($sformatf("miss frame %0d: egress %02h sof %b eof %b, expected status 00 with eg_eof",
                       miss_delivered, value, sof, eof));
      miss_open = 1'b0;
      miss_delivered++;
    end
  endfunction

  task automatic send_miss_frames(int first, int last);
    bit taken;
    for (int frame = first; frame <= last; frame++) begin
      ig_put(8'(frame), 1'b1, 1'b0, taken);
      ig_put(8'h01, 1'b0, 1'b0, taken);
      ig_put(8'hc0, 1'b0, 1'b0, taken);
      ig_put(8'h00, 1'b0, 1'b1, taken);
    end
    ig_idle(0);
  endtask

  task automatic wait_miss_frames(int frames);
    realtime deadline;
    deadline = $realtime + 200000.0 + 30000.0 * frames;
    while (miss_delivered < frames && $realtime < deadline) #1000;
    if (miss_delivered < frames) fail($sformatf("%0d of %0d miss frames left egress", miss_delivered, frames));
    wait_bus_idle(1000.0);
  endtask

  // About 10.5 million core cycles, so this run stands in a bench of its
  // own beside the twelve runs, which gate-level simulation repeats.
  task automatic run_miss_count();
    int      spills_before;
    int      fills_before;
    longint  cycles_before;
    realtime start_ns;

    // core reset: empty slots, counters at 0
    spi_write(REG_CTRL, 16'h0002);
    expect_register(REG_STATUS, 16'h0002, 16'h0002, "STATUS during the core reset");
    spi_write(REG_CTRL, 16'h0000);
    expect_register(REG_STATUS, 16'h0007, 16'h0000, "STATUS after the core reset");
    expect_register(REG_MISSES, 16'hffff, 16'h0000, "MISSES after the core reset");

    // A frame of four bytes takes 1.6 us at 2.5 MHz, well inside the 22 us
    // of bus time of a miss, and the slow ig_clk saves simulation time.
    spills_before = memory.spills;
    fills_before  = memory.fills;
    cycles_before = core_cycles;
    start_ns      = $realtime;
    run_limit_ns  = $realtime + 150000000.0;
    ingress_half  = 200.0;
    ready_mode    = READY_HIGH;
    miss_run_on   = 1'b1;

    // up to the carry into bit 12
    send_miss_frames(0, 4094);
    wait_miss_frames(4095);
    expect_register(REG_MISSES, 16'hffff, 16'h0fff, "MISSES after 4,095 misses");
    send_miss_frames(4095, MISS_FRAMES - 1);
    wait_miss_frames(MISS_FRAMES);
    miss_run_on  = 1'b0;
    ingress_half = 8.685;
    expect_register(REG_MISSES, 16'hffff, 16'(MISS_FRAMES), "MISSES after 4,100 misses");
    expect_register(REG_FRAMES_IN, 16'hffff, 16'(MISS_FRAMES), "FRAMES_IN after 4,100 misses");
    expect_register(REG_FRAMES_OUT, 16'hffff, 16'(MISS_FRAMES), "FRAMES_OUT after 4,100 misses");
    expect_register(REG_ERRORS, 16'hffff, 16'h0000, "ERRORS after 4,100 misses");

    // The first eight misses take the slots that the reset emptied. From
    // then on, frame n spills the context of frame n - 8.
    if (memory.spills - spills_before != MISS_FRAMES - 8)
      fail($sformatf("%0d spills for %0d misses, expected %0d", memory.spills - spills_before, MISS_FRAMES, MISS_FRAMES - 8));
    for (int spill = 0; spill < memory.spills - spills_before && spill < MISS_FRAMES - 8; spill++) begin
      if (memory.spilled[spills_before + spill] != 8'(spill))
        fail($sformatf("spill %0d of the misses wrote context %0d, expected %0d", spill, memory.spilled[spills_before + spill], 8'(spill)));
    end
    if (memory.fills != fills_before) fail($sformatf("%0d fills for frames with the clear flag", memory.fills - fills_before));
    $display("misses: %0d frames in %0d core cycles, %0.1f us", MISS_FRAMES, core_cycles - cycles_before, ($realtime - start_ns) / 1000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Fill read data cycle
  // ---------------------------------------------------------------------------

  // The last frame's copies read the two newest image words, which the fill
  // reads last, so a fill without its read data cycle corrupts them.
  task automatic run_fill_read();
    int fills_before;
    fills_before = memory.fills;
    ready_mode   = READY_HIGH;
    send_frames(0, frame_count - 1);
    wait_delivered(200000.0);
    wait_bus_idle(1000.0);
    if (memory.fills - fills_before != 1)
      fail($sformatf("%0d fills, expected one of context %0d", memory.fills - fills_before, context_of(frame_count - 1)));
    else if (memory.filled[fills_before] != context_of(frame_count - 1))
      fail($sformatf("fill of context %0d, expected %0d", memory.filled[fills_before], context_of(frame_count - 1)));
    check_all_delivered(200000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset and the context-written map
  // ---------------------------------------------------------------------------

  task automatic poll_status(input int position, input logic wanted, input realtime limit_ns, input string what);
    logic [15:0] value;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    do begin
      spi_read(REG_STATUS, value);
    end while (value[position] != wanted && $realtime < deadline);
    if (value[position] != wanted)
      fail($sformatf("STATUS %04h, bit %0d not %0d within %0.0f ns %s", value, position, wanted, limit_ns, what));
  endtask

  task automatic run_core_map();
    int spills_before;
    int fills_before;
    ready_mode = READY_HIGH;
    send_frames(0, frame_count - 1);
    wait_delivered(200000.0);
    wait_bus_idle(1000.0);
    if (memory.spills - spills_base != 1 || memory.spilled[spills_base] != context_of(0))
      fail($sformatf("%0d spills before the core reset, expected one of context %0d", memory.spills - spills_base, context_of(0)));

    // core reset on an idle chip
    spi_write(REG_CTRL, 16'h0002);
    ig_quiet       = 1'b1;
    bus_idle_check = 1'b1;
    poll_status(1, 1'b1, 20000.0, "during the core reset");
    bus_idle_check = 1'b0;
    spi_quiet_ends = 1'b1;
    spi_write(REG_CTRL, 16'h0000);
    poll_status(1, 1'b0, 20000.0, "after the core reset");

    // the spilled image is filled again, and the other slots spill nothing
    spills_before = memory.spills;
    fills_before  = memory.fills;
    later_phase   = 1'b1;
    send_frames(frame_count - 1, frame_count - 1);
    wait_delivered(200000.0);
    wait_bus_idle(1000.0);
    if (memory.fills - fills_before != 1 || memory.filled[fills_before] != context_of(frame_count - 1))
      fail($sformatf("%0d fills after the core reset, expected one of context %0d", memory.fills - fills_before,
                     context_of(frame_count - 1)));
    if (memory.spills != spills_before) fail($sformatf("%0d spills after the core reset emptied the slots", memory.spills - spills_before));
    expect_register(REG_MISSES, 16'hffff, 16'h0001, "MISSES after the core reset");
    expect_register(REG_FRAMES_IN, 16'hffff, 16'h0001, "FRAMES_IN after the core reset");
    expect_register(REG_ERRORS, 16'hffff, 16'h0000, "ERRORS after the core reset");
    check_all_delivered(200000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Egress reset around a context byte
  // ---------------------------------------------------------------------------

  // The host holds CTRL bit 2 until STATUS shows egress in reset, and eg_ready
  // rises only after the release.
  task automatic hold_egress_reset();
    longint starts;
    reset_window = 1'b1;
    spi_write(REG_CTRL, 16'h0004);
    eg_quiet = 1'b1;
    poll_status(2, 1'b1, 20000.0, "during the egress reset");
    spi_quiet_ends = 1'b1;
    starts         = egress_starts;
    spi_write(REG_CTRL, 16'h0000);
    ready_mode = READY_HIGH;
    while (egress_starts == starts && $realtime < spi_last_edge_ns + 1500.0) @(negedge clk_core);
    if (egress_starts == starts) fail("no frame started on egress within 1.5 us after the egress reset");
    reset_window = 1'b0;
  endtask

  bit context_watch     = 1'b0;
  bit context_presented = 1'b0;
  int context_watched   = 0;

  always @(negedge clk_core) begin
    if (context_watch && eg_valid && eg_sof && eg_data == 8'(context_watched)) context_presented = 1'b1;
  end

  task automatic run_egress_unsent();
    int    dropped;
    int    resent;
    string shown;
    string outcome;

    // The first frame's status byte stands at the pins and the second frame's
    // context byte waits behind it in the port. Only the first is dropped.
    ready_mode = READY_TO_STATUS;
    fork
      send_frames(0, 2);
      begin
        wait (ready_mode == READY_LOW);
        #1000;
        if (!(eg_valid && eg_eof && receiving == 0))
          fail($sformatf("egress not held at frame 0's status byte: eg_valid %b eg_eof %b, frame %0d on egress", eg_valid, eg_eof, receiving));
        judged_as[0] = LENIENT;
        hold_egress_reset();
      end
    join
    wait_delivered(200000.0);
    if (ended[0]) fail("frame 0 kept its status byte across the egress reset");

    // The fifth frame's context byte stands at the pins, so that frame is dropped.
    ready_mode = READY_PAST_STATUS;
    fork
      send_frames(3, 5);
      begin
        wait (ready_mode == READY_LOW);
        #1000;
        if (!(eg_valid && eg_sof && eg_data == context_of(4)))
          fail($sformatf("egress not held at frame 4's context byte: eg_valid %b eg_sof %b eg_data %02h", eg_valid, eg_sof, eg_data));
        judged_as[4] = LENIENT;
        hold_egress_reset();
      end
    join
    wait_delivered(200000.0);
    if (delivered[4]) fail("frame 4 left egress although its context byte stood at the pins at the egress reset");

    // Each pair of frames moves the reset one core cycle later after the
    // first frame's second ingress byte, from 0 on, with egress idle. That
    // frame is dropped exactly when its context byte reached the pins first,
    // and otherwise leaves whole.
    dropped = 0;
    resent  = 0;
    for (int frame = 6; frame + 1 < frame_count; frame += 2) begin
      int delay;
      delay           = (frame - 6) / 2;
      context_watched = context_of(frame);
      fork
        begin
          spi_pause_edges = 31;
          spi_write(REG_CTRL, 16'h0004);
          eg_quiet = 1'b1;
        end
        begin
          wait (spi_paused);
          fork
            send_frames(frame, frame + 1);
            begin
              @(trigger_reached);
              judged_as[frame]  = LENIENT;
              context_presented = 1'b0;
              context_watch     = 1'b1;
              #(delay * 2.0 * core_half);
              reset_window = 1'b1;
              spi_resume   = 1'b1;
            end
          join
        end
      join
      poll_status(2, 1'b1, 20000.0, "during the egress reset");
      context_watch  = 1'b0;
      spi_quiet_ends = 1'b1;
      spi_write(REG_CTRL, 16'h0000);
      wait_delivered(200000.0);
      reset_window = 1'b0;
      if (context_presented) dropped++;
      else resent++;
      if (context_presented) shown = "shown";
      else shown = "not shown";
      if (whole[frame]) outcome = "whole";
      else if (delivered[frame]) outcome = "cut";
      else outcome = "dropped";
      $display("rst_egress_unsent: write %0d core cycles after frame %0d's second byte, context byte %s, frame %s",
               delay, frame, shown, outcome);
      if (context_presented && ended[frame])
        fail($sformatf("frame %0d left whole although its context byte reached the pins before the egress reset", frame));
      if (!context_presented && !whole[frame])
        fail($sformatf("frame %0d dropped by an egress reset %0d core cycles after its second byte, before its context byte reached the pins",
                       frame, delay));
    end
    $display("rst_egress_unsent: %0d frames sent whole after the reset, %0d dropped", resent, dropped);
    if (resent == 0 || dropped == 0) fail("the reset never landed on both sides of the context byte");
    check_all_delivered(200000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Ingress reset with bytes taken but not yet stored
  // ---------------------------------------------------------------------------

  task automatic release_ingress(int first, int last);
    poll_status(0, 1'b1, 60000.0, "during the ingress reset");
    spi_quiet_ends = 1'b1;
    spi_write(REG_CTRL, 16'h0000);
    send_frames(first, last);
    wait_delivered(200000.0);
    expect_register(REG_STATUS, 16'h0007, 16'h0000, "after the ingress reset");
  endtask

  task automatic run_ingress_taken();
    int          actions [4];
    int          count;
    logic [15:0] value;
    count = 0;
    for (int frame = 0; frame < frame_count && count < 4; frame++) begin
      if (flag(frame, TRIGGER)) actions[count++] = frame;
    end
    ready_mode = READY_HIGH;

    // Eight frames hold the frame queue with egress held, and the ninth
    // frame's two bytes wait in the port. The reset waits for them.
    for (int round = 0; round < 2; round++) begin
      int ninth;
      int low_cycles;
      ninth = actions[round];
      wait_delivered(200000.0);
      ready_mode = READY_LOW;
      send_frames(ninth - 8, ninth);
      low_cycles = 0;
      while (low_cycles < 500) begin
        @(negedge clk_core);
        low_cycles = ig_ready ? 0 : low_cycles + 1;
      end
      if (ig_taken[ninth] != 2) fail($sformatf("ninth frame: %0d bytes taken, expected its two header bytes", ig_taken[ninth]));
      spi_write(REG_CTRL, 16'h0001);
      ig_quiet = 1'b1;
      for (int read = 0; read < 3; read++) begin
        spi_read(REG_STATUS, value);
        if (value[0]) fail($sformatf("STATUS %04h with the ninth frame's bytes not yet stored", value));
        #1000;
      end
      if (frames_delivered != ninth - 8) fail("a frame left egress while eg_ready was low");
      ready_mode = READY_HIGH;
      wait_delivered(200000.0);
      release_ingress(ninth + 1, ninth + 1);
    end

    // at full rate, the write lands while the frame arrives
    fork
      send_frames(actions[2], actions[2] + 1);
      begin
        @(trigger_reached);
        judged_as[actions[2]] = TAKEN;
        abandon_frame         = actions[2];
        spi_write(REG_CTRL, 16'h0001);
        ig_quiet = 1'b1;
        poll_status(0, 1'b1, 20000.0, "during the ingress reset at full rate");
        spi_quiet_ends = 1'b1;
        spi_write(REG_CTRL, 16'h0000);
      end
    join
    wait_delivered(200000.0);
    $display("rst_ingress_taken: %0d bytes of frame %0d taken before the reset at full rate", ig_taken[actions[2]], actions[2]);

    // The full frame keeps the buffer until its decode ends, some 16 us after
    // its last byte, so the next frame's last two bytes wait in the port.
    abandon_frame = actions[3];
    send_frames(actions[3] - 1, actions[3]);
    #3000;
    if (ig_taken[actions[3]] != ig_length(actions[3]))
      fail($sformatf("frame %0d: %0d of %0d bytes taken", actions[3], ig_taken[actions[3]], ig_length(actions[3])));
    if (ig_ready) fail("ig_ready high behind a full ingress buffer");
    spi_write(REG_CTRL, 16'h0001);
    ig_quiet = 1'b1;
    release_ingress(actions[3] + 1, actions[3] + 1);
    check_all_delivered(200000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Ingress reset at the edge where ig_ready falls
  // ---------------------------------------------------------------------------

  realtime ready_rise_ns = 0.0;

  always @(posedge ig_ready) ready_rise_ns = $realtime;

  // One ingress reset as the host writes it. A hit is a byte taken at the
  // last edge before the fall of ig_ready that holds for the reset.
  task automatic edge_reset(output bit hit, output int frame, output int position);
    realtime start;
    start = $realtime;
    spi_write(REG_CTRL, 16'h0001);
    ig_quiet = 1'b1;
    poll_status(0, 1'b1, 20000.0, "during the ingress reset");
    hit      = fall_take_ns > start && fall_take_ns > ready_rise_ns;
    frame    = fall_frame;
    position = fall_position;
    if (ig_taken[ig_frame] < 2) judged_as[ig_frame] = ABSENT;
    abandon_frame  = ig_frame;
    spi_quiet_ends = 1'b1;
    spi_write(REG_CTRL, 16'h0000);
    poll_status(0, 1'b0, 20000.0, "after the ingress reset");
  endtask

  task automatic run_ingress_edge();
    int first_pair;
    int step_hits;
    int rounds;
    int round_hits;
    int seed;
    int second_frames [$];
    first_pair = 0;
    while (first_pair < frame_count && !flag(first_pair, DRAIN)) first_pair++;
    step_hits  = 0;
    rounds     = 12;
    round_hits = 0;
    seed       = 31;
    ready_mode = READY_HIGH;
    ig_pace    = 1;

    // Literal runs at half rate, so the byte queue is empty at every edge
    // that takes a byte. The write moves 2 ns later in each step.
    for (int step = 0; step < first_pair; step++) begin
      bit hit;
      int frame;
      int position;
      fork
        send_frames(step, step);
        begin
          @(trigger_reached);
          judged_as[step] = TAKEN;
          #(2.0 * step);
          edge_reset(hit, frame, position);
        end
      join
      if (hit) step_hits++;
      if (trace) $display("rst_ingress_edge: step %0d, %0d bytes taken%s", step, ig_taken[step],
                          hit ? ", the last at the edge where ig_ready fell" : "");
    end
    wait_delivered(200000.0);

    // two-byte frames, one first for each context
    send_frames(first_pair, first_pair + 3);
    wait_delivered(200000.0);

    // The reset reaches ig_ready about 188 ig_clk cycles after the write
    // starts, and a frame takes 13 cycles. Each write starts at a random
    // point 20 to 24 cycles after a frame's first byte, in the cycle that
    // the round number modulo 4 selects, so that about one round in four
    // lands on a frame's second byte.
    fork
      send_frames(first_pair + 4, frame_count - 1);
      for (int round = 0; round < rounds; round++) begin
        bit      hit;
        int      frame;
        int      position;
        int      fraction;
        realtime delay;
        @(trigger_reached);
        fraction = $random(seed) & 16'hffff;
        delay    = 2.0 * ingress_half * (20 + round % 4 + fraction / 65536.0);
        #(delay);
        edge_reset(hit, frame, position);
        if (hit) round_hits++;
        if (hit && position == 1) second_frames.push_back(frame);
        if (trace) $display("rst_ingress_edge: round %0d, write %0.2f ns after the first byte, %s", round, delay,
                            hit ? $sformatf("byte %0d of frame %0d taken at the edge where ig_ready fell", position, frame)
                                : "no byte taken at the edge where ig_ready fell");
      end
    join
    check_all_delivered(200000.0);
    foreach (second_frames[index]) begin
      if (!delivered[second_frames[index]])
        fail($sformatf("frame %0d, its second byte taken at the edge where ig_ready fell, never left egress", second_frames[index]));
    end
    release_ns = 0.0;
    check_counters("rst_ingress_edge");

    $display("rst_ingress_edge: %0d of %0d sweep steps took a byte at the edge where ig_ready fell", step_hits, first_pair);
    $display("rst_ingress_edge: %0d of %0d random resets took a byte at that edge, %0d of them a frame's second byte",
             round_hits, rounds, second_frames.size());
    if (step_hits == 0) fail("no sweep step took a byte at the edge where ig_ready fell");
    if (second_frames.size() == 0) fail("no random reset took a frame's second byte at the edge where ig_ready fell");
  endtask

  // ---------------------------------------------------------------------------
  // Reorder buffer pages
  // ---------------------------------------------------------------------------

  task automatic run_pages();
    int tail;
    tail = 0;
    while (tail < frame_count && !flag(tail, HOLD)) tail++;
    ready_mode = READY_STALLS;
    send_frames(0, tail - 1);
    wait_delivered(1000000.0);
    ready_mode = READY_HIGH;
    send_frames(tail, frame_count - 1);
    check_all_delivered(1000000.0);
  endtask

  // rst_n pulses at the trigger byte of each trigger frame, a random part of
  // an ig_clk cycle later. Every frame presented before the pulse and not
  // yet delivered is lost. Only the one open on egress can have left in
  // part, so it is judged by its prefix, and the others must never appear.
  int pulses      = 0;
  int frames_lost = 0;
  int frames_cut  = 0;

  task automatic pulse_chip_resets();
    for (int frame = 0; frame < frame_count; frame++) begin
      int presented;
      if (!flag(frame, TRIGGER)) continue;
      wait (ig_frame == frame && ig_position == field(frame, 6));
      #($urandom_range(17000) / 1000.0 + 0.3);
      presented     = frames_presented;
      abandon_frame = ig_frame;
      reset_window  = 1'b1;
      rst_n         = 1'b0;
      ig_quiet      = 1'b1;
      eg_quiet      = 1'b1;

      // egress clock stopped, so no byte arrives after the marking
      #50;
      for (int lost = 0; lost < presented; lost++) begin
        if (delivered[lost] || judged_as[lost] == ABSENT) continue;
        judged_as[lost] = lost == receiving ? LENIENT : ABSENT;
        if (lost == receiving) frames_cut++;
        else frames_lost++;
      end
      #($urandom_range(100, 400) + $urandom_range(999) / 1000.0);
      rst_n      = 1'b1;
      release_ns = $realtime;
      ig_quiet   = 1'b0;
      eg_quiet   = 1'b0;
      pulses++;
      if (trace) $display("rst_n pulse %0d in frame %0d, %0d frames lost so far", pulses, frame, frames_lost);
      #1000;
      reset_window = 1'b0;
    end
  endtask

  task automatic run_pages_reset();
    run_limit_ns = $realtime + 12000000.0;
    ready_mode   = READY_STALLS;
    burst_check  = 1'b0;
    fork
      send_frames(0, frame_count - 1);
      pulse_chip_resets();
    join
    ready_mode = READY_HIGH;
    check_all_delivered(1000000.0);
    check_counters("after the last rst_n pulse");
    $display("pages_reset: %0d rst_n pulses, %0d frames delivered, %0d of them cut on egress, %0d lost",
             pulses, frames_delivered, frames_cut, frames_lost);
  endtask

  // ---------------------------------------------------------------------------
  // Core clocks stopped in idle
  // ---------------------------------------------------------------------------

  realtime irq_change_ns = 0.0;

  // Both edges are named, because Verilator did not run this block as @(irq).
  always @(posedge irq or negedge irq) irq_change_ns = $realtime;

  // Time from the 32nd rising spi_sck edge of an IRQ_ENABLE write to the
  // change of irq. The transfer starts a set time after a rising eg_clk edge,
  // so that a stopped and a running core see the write at the same phase of
  // clk_core and clk_bus.
  task automatic time_irq(input logic [15:0] enable, input realtime start_ns, output realtime delay);
    @(posedge eg_clk);
    #(start_ns);
    spi_write(REG_IRQ_ENABLE, enable);
    delay = irq_change_ns - spi_last_edge_ns;
    if (irq !== enable[0] || delay < 0.0) begin
      fail($sformatf("irq %b, last changed at %0.1f ns, after IRQ_ENABLE was written with %04h and IRQ_STATUS bit 0 set",
                     irq, irq_change_ns, enable));
      delay = 0.0;
    end
  endtask

  // A stopped core acts on a write one clk_core cycle later than a running
  // one. Each pair of writes raises and clears irq, and the four pairs start
  // a quarter of an eg_clk period apart.
  task automatic run_wake();
    realtime stopped [8];
    realtime running [8];

    // decode error, then an idle chip
    ready_mode = READY_HIGH;
    send_frames(0, frame_count - 1);
    wait_delivered(200000.0);
    wait_bus_idle(1000.0);
    expect_register(REG_IRQ_STATUS, 16'h0007, 16'h0001, "IRQ_STATUS after the decode error");

    // core stopped between writes
    for (int index = 0; index < 8; index++) begin
      time_irq(16'(~index & 1), (index / 2) * core_half + 1.0, stopped[index]);
    end

    // core running behind a frame held at the egress pins
    ready_mode  = READY_LOW;
    later_phase = 1'b1;
    send_frames(frame_count - 1, frame_count - 1);
    wait (eg_valid && eg_sof);
    for (int index = 0; index < 8; index++) begin
      time_irq(16'(~index & 1), (index / 2) * core_half + 1.0, running[index]);
    end
    ready_mode = READY_HIGH;
    check_all_delivered(200000.0);

    for (int index = 0; index < 8; index++) begin
      string which;
      realtime extra;
      which = index % 2 == 0 ? "rose" : "fell";
      extra = stopped[index] - running[index];
      $display("wake: irq %s %0.2f ns after the write with the core stopped, %0.2f ns with it running",
               which, stopped[index], running[index]);
      if (extra < 2.0 * core_half - 0.01 || extra > 2.0 * core_half + 0.01)
        fail($sformatf("irq %s %0.2f ns after the write with the core stopped and %0.2f ns with it running, expected one clk_core cycle more",
                       which, stopped[index], running[index]));
    end
  endtask

  // The gating runs watch the gating unit inside the design, which the
  // sign-off bench may not, so they build only with GATING_PROBES.
`ifdef GATING_PROBES
`include "sweetgale_gating.svh"
`endif

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  function automatic void clear_frames();
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      judged_as[frame]   = EXACT;
      delivered[frame]   = 1'b0;
      whole[frame]       = 1'b0;
      ended[frame]       = 1'b0;
      status_seen[frame] = 8'h00;
      ig_first_ns[frame] = 0.0;
      ig_last_ns[frame]  = 0.0;
      eg_first_ns[frame] = 0.0;
      eg_data_ns[frame]  = 0.0;
      eg_last_ns[frame]  = 0.0;
      ig_taken[frame]    = 0;
    end
    frames_checked  += frames_delivered;
    frames_presented = 0;
    frames_delivered = 0;
    frames_skipped   = 0;
    next_expected    = 0;
    receiving        = -1;
    received         = 0;
    held_pending     = 1'b0;
    reset_window     = 1'b0;
    abandon_frame    = -2;
    ig_frame         = -1;
    ig_position      = 0;
    ig_quiet         = 1'b0;
    eg_quiet         = 1'b0;
    ig_pace          = 0;
    later_phase      = 1'b0;
    burst_check      = 1'b1;
    bus_idle_check   = 1'b0;
    ready_mode       = READY_HIGH;
  endfunction

  // A run may name several parts, as in +test=rst_core,rst_core_map. Each
  // later part starts from rst_n with its own case.
  string part;
  string parts [$];

  initial begin
    clear_frames();
    if (!$value$plusargs("test=%s", test)) test = "mix";
    trace = $test$plusargs("trace");
    begin
      int from;
      from = 0;
      for (int index = 0; index <= test.len(); index++) begin
        if (index == test.len() || test[index] == ",") begin
          parts.push_back(test.substr(from, index - 1));
          from = index + 1;
        end
      end
    end
    foreach (parts[number]) begin
      part = parts[number];
      if (number > 0) begin
        #2000;
        monitor_on = 1'b0;
        clear_frames();
        spills_base  = memory.spills;
        run_limit_ns = $realtime + 4000000.0;
      end

      // the miss count run sends frames of its own and needs no case file
      load_case(part == "misses" || part == "sensor_start" ? "regs" : part);
      #1;
      chip_reset();
      monitor_on = 1'b1;
      run_part(part);
      if (part inside {"workload", "ordering", "mix", "rate", "regs", "slots", "fill_read", "pages"}) check_residency();
      if (parts.size() > 1) $display("%s: %0d frames checked, %0d errors so far", part, frames_delivered, errors + memory.errors);
    end
    finish_run();
  end

  task automatic run_part(string part);
    case (part)
      "workload": begin
        run_limit_ns = 6000000.0;
        run_workload();
      end
      "rst_ingress", "rst_egress", "rst_core", "rst_chip": run_resets(part);
      "regs":     run_registers();
      "misses":   run_miss_count();
      "testmode": run_test_mode();
      "rate":     run_rate();
`ifdef GATING_PROBES
      "sleep":        run_sleep();
      "sleep_status": run_sleep_status();
      "sensor_start": run_sensor_start();
`endif
      "fill_read":         run_fill_read();
      "rst_core_map":      run_core_map();
      "rst_egress_unsent": run_egress_unsent();
      "rst_ingress_taken": run_ingress_taken();
      "rst_ingress_edge":  run_ingress_edge();
      "pages":             run_pages();
      "pages_reset":       run_pages_reset();
      "wake":              run_wake();
      "mix", "errors": begin
        ready_mode    = READY_RANDOM;
        ready_percent = part == "mix" ? 50 : 80;
        send_frames(0, frame_count - 1);
        check_all_delivered(2000000.0);
      end
      default: begin
        ready_mode = READY_HIGH;
        send_frames(0, frame_count - 1);
        check_all_delivered(2000000.0);
      end
    endcase
  endtask

endmodule
