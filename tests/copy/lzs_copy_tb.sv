// -----------------------------------------------------------------------------
// lzs_copy_tb.sv
// Testbench of one copy unit at its own ports
// -----------------------------------------------------------------------------

module lzs_copy_tb;

  localparam int CASE_WORDS  = 'h40000;
  localparam int FORMAT      = 32'h5a5a0c01;
  localparam int TABLE_BASE  = 16;
  localparam int FRAME_WORDS = 16;
  localparam int WATCHDOG    = 40000;
  localparam int MAX_ERRORS  = 10;

  localparam int F_RESET   = 0;
  localparam int F_PRELOAD = 1;
  localparam int F_RST_PRE = 2;
  localparam int F_ABORT   = 3;
  localparam int F_READY   = 4;
  localparam int F_GRANT   = 8;
  localparam int SLOW_WAIT = 1000;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string name;
  string path;
  real   period_ns;
  int    seed;
  int    grant_pct;
  int    ready_pct;
  int    grant_wait;
  bit    trace;

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "tokens";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("grant=%d", grant_pct)) grant_pct = 100;
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 100;
    if (!$value$plusargs("wait=%d", grant_wait)) grant_wait = 2;
    trace = $test$plusargs("trace");
    $timeformat(-9, 1, " ns", 0);
    path = {"tests/cases/copy_", name, ".hex"};
  end

  // ---------------------------------------------------------------------------
  // Clock, reset and the unit
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  logic        disp_valid;
  logic        disp_ready;
  logic [8:0]  disp_word;
  logic [1:0]  disp_byte;
  logic [10:0] disp_length;
  logic [10:0] disp_position;
  logic [11:0] disp_depth;
  logic        disp_reset;
  logic        ib_req;
  logic [8:0]  ib_addr;
  logic        ib_grant;
  logic [31:0] ib_data;
  logic        hr_valid;
  logic [8:0]  hr_addr;
  logic [31:0] hr_data;
  logic        hw_valid;
  logic [8:0]  hw_addr;
  logic [31:0] hw_data;
  logic [3:0]  hw_mask;
  logic        rb_valid;
  logic        rb_ready;
  logic [7:0]  rb_data;
  logic        rb_last;
  logic        rb_error;
  logic        done_valid;
  logic        done_error;
  logic [10:0] done_position;
  logic [11:0] done_depth;
  logic        scan_out;

  lzs_copy dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (1'b0),
    .scan_out      (scan_out),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_word     (disp_word),
    .disp_byte     (disp_byte),
    .disp_length   (disp_length),
    .disp_position (disp_position),
    .disp_depth    (disp_depth),
    .disp_reset    (disp_reset),
    .ib_req        (ib_req),
    .ib_addr       (ib_addr),
    .ib_grant      (ib_grant),
    .ib_data       (ib_data),
    .hr_valid      (hr_valid),
    .hr_addr       (hr_addr),
    .hr_data       (hr_data),
    .hw_valid      (hw_valid),
    .hw_addr       (hw_addr),
    .hw_data       (hw_data),
    .hw_mask       (hw_mask),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_data       (rb_data),
    .rb_last       (rb_last),
    .rb_error      (rb_error),
    .done_valid    (done_valid),
    .done_error    (done_error),
    .done_position (done_position),
    .done_depth    (done_depth)
  );

  // ---------------------------------------------------------------------------
  // Error count
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case image
  // ---------------------------------------------------------------------------

  logic [31:0] case_mem [0:CASE_WORDS-1];

  function automatic logic [31:0] field(input int frame, input int index);
    return case_mem[TABLE_BASE + FRAME_WORDS * frame + index];
  endfunction

  function automatic logic [7:0] case_byte(input int base, input int index);
    logic [31:0] word;
    word = case_mem[base + index / 4];
    return word[8 * (index % 4) +: 8];
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress buffer and read arbiter
  // ---------------------------------------------------------------------------

  // Grants are random, and a request seen in its own grant cycle is
  // already served, as at the chip's arbiter. Round robin over the chip's
  // three units grants a waiting request within about two cycles, and
  // +wait stretches that limit to stress the end of a frame. A frame may
  // set its own grant percentage, which also lifts the limit, so that the
  // decoder runs dry between tokens.
  logic [31:0] ib_mem [0:511];
  logic [31:0] ib_word_d1;
  logic [31:0] ib_word_d2;
  logic        ib_read_d1;
  logic        ib_read_d2;
  int          ib_flight;
  int          ib_wait;
  int          grant_now;
  int          wait_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_grant   <= 1'b0;
      ib_wait    <= 0;
      ib_read_d1 <= 1'b0;
      ib_read_d2 <= 1'b0;
      ib_data    <= $urandom;
    end else begin
      ib_grant   <= ib_req && !ib_grant && (ib_wait >= wait_now || $urandom_range(99) < grant_now);
      ib_wait    <= (ib_req && !ib_grant) ? ib_wait + 1 : 0;
      ib_read_d1 <= ib_req && ib_grant;
      ib_word_d1 <= ib_mem[ib_addr];
      ib_read_d2 <= ib_read_d1;
      ib_word_d2 <= ib_word_d1;
      ib_data    <= ib_read_d2 ? ib_word_d2 : $urandom;
    end
  end

  assign ib_flight = int'(ib_grant) + int'(ib_read_d1) + int'(ib_read_d2);

  // ---------------------------------------------------------------------------
  // History slot
  // ---------------------------------------------------------------------------

  // Reads happen at the edge after hr_valid and writes two edges after
  // hw_valid. The SRAM has no collision handling, so a read and a write of
  // one word at one edge fail the run and return random data.
  logic [31:0] slot_mem [0:511];
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_mask;
  logic        read_d1;
  logic        read_d2;
  logic [31:0] read_word_d1;
  logic [31:0] read_word_d2;
  int          hr_flight;

  always @(posedge clk) begin
    logic [31:0] word;
    word = slot_mem[hr_addr];
    if (hr_valid && write_valid && hr_addr == write_addr) begin
      fail($sformatf("slot word %0d read and written at one edge", hr_addr));
      word = $urandom;
    end
    if (write_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_mask[lane]) begin
          slot_mem[write_addr][8 * lane +: 8] = write_data[8 * lane +: 8];
        end
      end
    end
    write_valid  <= hw_valid && rst_n;
    write_addr   <= hw_addr;
    write_data   <= hw_data;
    write_mask   <= hw_mask;
    read_d1      <= hr_valid && rst_n;
    read_word_d1 <= word;
    read_d2      <= read_d1;
    read_word_d2 <= read_word_d1;
    hr_data      <= read_d2 ? read_word_d2 : $urandom;
  end

  assign hr_flight = int'(read_d1) + int'(read_d2);

  // ---------------------------------------------------------------------------
  // Reorder stream
  // ---------------------------------------------------------------------------

  logic ready_always;

  always @(posedge clk) begin
    rb_ready <= ready_always || ($urandom_range(99) < ready_pct);
  end

  // ---------------------------------------------------------------------------
  // Frame under test
  // ---------------------------------------------------------------------------

  int          current;
  logic        busy;
  logic        accepted;
  logic        finished;
  int          beats;
  logic        end_seen;
  logic        written [0:2047];
  int          frames_done = 0;
  int          bytes_checked = 0;
  logic [8:0]  frame_word;
  int          frame_words;
  int          frame_position;
  int          frame_count;
  int          frame_base;
  logic        frame_empty;

  // ---------------------------------------------------------------------------
  // Checks at each edge
  // ---------------------------------------------------------------------------

  logic        was_running;
  logic        prev_ib_req;
  logic        prev_ib_grant;
  logic [8:0]  prev_ib_addr;
  logic        prev_rb_valid;
  logic        prev_rb_ready;
  logic [7:0]  prev_rb_data;
  logic        prev_rb_last;
  logic        prev_rb_error;
  logic [10:0] prev_done_position;
  logic [11:0] prev_done_depth;

  always @(posedge clk) begin
    accepted <= 1'b0;
    finished <= 1'b0;

    if (!rst_n) begin
      if (disp_ready || ib_req || hr_valid || hw_valid || rb_valid || done_valid) begin
        fail("a port is active while rst_n is low");
      end
      busy <= 1'b0;
      was_running <= 1'b0;
    end else begin

      // outputs hold between transfers
      // done_error is judged only with done_valid, because the unit loads it
      // when the decode ends, a few cycles before completion.
      if (was_running) begin
        if (!done_valid && (done_position != prev_done_position || done_depth != prev_done_depth)) begin
          fail($sformatf("done fields changed while done_valid is low (position %0d to %0d, depth %0d to %0d)",
                         prev_done_position, done_position, prev_done_depth, done_depth));
        end
        if (!rb_valid && (rb_data != prev_rb_data || rb_last != prev_rb_last || rb_error != prev_rb_error)) begin
          fail("rb_data, rb_last or rb_error changed while rb_valid is low");
        end
        if (prev_rb_valid && !prev_rb_ready && (!rb_valid || rb_data != prev_rb_data
                                                || rb_last != prev_rb_last || rb_error != prev_rb_error)) begin
          fail("a reorder beat changed before it was accepted");
        end
        if (prev_ib_req && !prev_ib_grant && (!ib_req || ib_addr != prev_ib_addr)) begin
          fail("an ingress read request changed before its grant");
        end
      end

      // idle unit, where only a request that still waits for its grant may stay
      if (!busy) begin
        if (hr_valid || hw_valid || rb_valid || done_valid) begin
          fail($sformatf("activity outside a frame (hr_valid %0b hw_valid %0b rb_valid %0b done_valid %0b)",
                         hr_valid, hw_valid, rb_valid, done_valid));
        end
        if (ib_req && !(was_running && prev_ib_req && !prev_ib_grant)) begin
          fail("ingress read request after the frame's completion");
        end
      end
      if (disp_ready && (ib_req || ib_flight != 0 || hr_flight != 0)) begin
        fail("disp_ready is high while a read waits or is in flight");
      end

      // busy unit
      if (busy && disp_ready) begin
        fail("disp_ready is high during a frame");
      end

      // dispatch
      if (disp_valid && disp_ready) begin
        if (busy) begin
          fail("dispatch accepted during a frame");
        end
        if (trace) begin
          $display("%0t: frame %0d accepted", $time, current);
        end
        busy           <= 1'b1;
        accepted       <= 1'b1;
        beats          <= 0;
        end_seen       <= 1'b0;
        frame_word     <= disp_word;
        frame_words    <= (int'(disp_byte) + int'(disp_length) + 3) / 4;
        frame_position <= int'(disp_position);
        frame_count    <= int'(field(current, 10));
        frame_base     <= int'(field(current, 9));
        frame_empty    <= disp_reset || disp_depth == '0;
        for (int index = 0; index < 2048; index++) begin
          written[index] = 1'b0;
        end
      end

      // ingress reads stay within the frame's words
      if (busy && ib_req && ((ib_addr - frame_word) & 9'h1ff) >= 9'(frame_words)) begin
        fail($sformatf("ingress read of word %0d outside the frame's %0d words from %0d",
                       ib_addr, frame_words, frame_word));
      end

      // a frame from an empty history skips the window load, so it reads
      // only words that hold bytes it has written itself
      if (busy && hr_valid && frame_empty) begin
        logic own;
        own = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          int index;
          index = (4 * int'(hr_addr) + lane - frame_position) & 2047;
          if (index < frame_count && written[index]) begin
            own = 1'b1;
          end
        end
        if (!own) begin
          fail($sformatf("frame %0d with an empty history reads slot word %0d", current, hr_addr));
        end
      end

      // history writes against the expected bytes
      if (busy && hw_valid) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (hw_mask[lane]) begin
            int position;
            int index;
            position = 4 * int'(hw_addr) + lane;
            index = (position - frame_position) & 2047;
            if (index >= frame_count) begin
              fail($sformatf("history write at position %0d outside the frame", position));
            end else if (hw_data[8 * lane +: 8] != case_byte(frame_base, index)) begin
              fail($sformatf("history byte %0d at position %0d is %02h, expected %02h",
                             index, position, hw_data[8 * lane +: 8], case_byte(frame_base, index)));
            end else begin
              written[index] = 1'b1;
            end
          end
        end
      end

      // reorder beats
      if (rb_valid && rb_ready) begin
        if (!busy || end_seen) begin
          fail("reorder beat after the end beat");
        end else if (beats < frame_count) begin
          if (rb_last) begin
            fail($sformatf("end beat after %0d of %0d bytes", beats, frame_count));
          end else if (rb_data != case_byte(frame_base, beats)) begin
            fail($sformatf("frame %0d byte %0d is %02h, expected %02h",
                           current, beats, rb_data, case_byte(frame_base, beats)));
          end
          bytes_checked++;
          beats <= beats + 1;
        end else begin
          if (!rb_last) begin
            fail($sformatf("frame %0d sends more than %0d bytes", current, frame_count));
          end else begin
            if (rb_error != field(current, 11)) begin
              fail($sformatf("frame %0d end beat error %0b, expected %0b", current, rb_error, field(current, 11)));
            end
            if (rb_data != 8'd0) begin
              fail($sformatf("frame %0d end beat data %02h", current, rb_data));
            end
            end_seen <= 1'b1;
          end
        end
      end

      // completion
      if (done_valid) begin
        if (!busy || !end_seen) begin
          fail("done_valid before the end beat was accepted");
        end else begin
          for (int index = 0; index < frame_count; index++) begin
            if (!written[index]) begin
              fail($sformatf("frame %0d history byte %0d never written", current, index));
              break;
            end
          end
          if (done_error != field(current, 11)) begin
            fail($sformatf("frame %0d done_error %0b, expected %0b", current, done_error, field(current, 11)));
          end
          if (done_position != field(current, 12)) begin
            fail($sformatf("frame %0d done_position %0d, expected %0d", current, done_position, field(current, 12)));
          end
          if (done_depth != field(current, 13)) begin
            fail($sformatf("frame %0d done_depth %0d, expected %0d", current, done_depth, field(current, 13)));
          end
        end
        if (trace) begin
          $display("%0t: frame %0d done, error %0b position %0d depth %0d", $time, current, done_error,
                   done_position, done_depth);
        end
        busy     <= 1'b0;
        finished <= 1'b1;
        frames_done++;
      end

      was_running <= 1'b1;
    end

    prev_ib_req        <= ib_req;
    prev_ib_grant      <= ib_grant;
    prev_ib_addr       <= ib_addr;
    prev_rb_valid      <= rb_valid;
    prev_rb_ready      <= rb_ready;
    prev_rb_data       <= rb_data;
    prev_rb_last       <= rb_last;
    prev_rb_error      <= rb_error;
    prev_done_position <= done_position;
    prev_done_depth    <= done_depth;
  end

  // ---------------------------------------------------------------------------
  // Frame sequence
  // ---------------------------------------------------------------------------

  int cycle = 0;
  int last_progress = 0;

  always @(posedge clk) begin
    if (trace && $test$plusargs("ports")) begin
      $display("%0d dr%0b dv%0b ib%0b/%0d g%0b hr%0b/%0d hw%0b/%0d/%h rb%0b%0b/%02h/%0b%0b done%0b/%0b/%0d/%0d", cycle,
               disp_ready, disp_valid, ib_req, ib_addr, ib_grant, hr_valid, hr_addr, hw_valid, hw_addr, hw_mask,
               rb_valid, rb_ready, rb_data, rb_last, rb_error, done_valid, done_error, done_position, done_depth);
    end
    cycle <= cycle + 1;
    if (accepted || finished || (rb_valid && rb_ready)) begin
      last_progress <= cycle;
    end
    if (cycle - last_progress > WATCHDOG) begin
      $display("ERROR %0t: no progress for %0d cycles in frame %0d", $time, WATCHDOG, current);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int count;
    int flags;
    void'($urandom(seed));
    disp_valid    = 1'b0;
    disp_word     = '0;
    disp_byte     = '0;
    disp_length   = '0;
    disp_position = '0;
    disp_depth    = '0;
    disp_reset    = 1'b0;
    ready_always  = 1'b0;
    current       = 0;
    for (int index = 0; index < 512; index++) begin
      ib_mem[index]   = $urandom;
      slot_mem[index] = $urandom;
    end
    $readmemh(path, case_mem);
    if (case_mem[0] !== FORMAT) begin
      $display("ERROR: %s is not a copy unit case", path);
      $display("BENCH FAIL");
      $finish;
    end
    count = int'(case_mem[1]);

    grant_now = grant_pct;
    wait_now  = grant_wait;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int frame = 0; frame < count; frame++) begin
      flags = int'(field(frame, 7));

      // wait until the last writes of the previous frame have landed
      repeat (3 + int'(field(frame, 15))) @(negedge clk);
      if (flags[F_PRELOAD]) begin
        for (int index = 0; index < 512; index++) begin
          slot_mem[index] = case_mem[int'(field(frame, 8)) + index];
        end
      end
      for (int index = 0; index < int'(field(frame, 1)); index++) begin
        ib_mem[(int'(field(frame, 2)) + index) % 512] = case_mem[int'(field(frame, 0)) + index];
      end
      if (flags[F_RST_PRE]) begin
        pulse_reset(3);
      end

      // dispatch, held until accepted
      current       = frame;
      ready_always  = flags[F_READY];
      if (flags[F_GRANT +: 8] != 0) begin
        grant_now = flags[F_GRANT +: 8];
        wait_now  = SLOW_WAIT;
      end else begin
        grant_now = grant_pct;
        wait_now  = grant_wait;
      end
      disp_valid    = 1'b1;
      disp_word     = 9'(field(frame, 2));
      disp_byte     = 2'(field(frame, 3));
      disp_length   = 11'(field(frame, 4));
      disp_position = 11'(field(frame, 5));
      disp_depth    = 12'(field(frame, 6));
      disp_reset    = flags[F_RESET];
      do @(negedge clk); while (!accepted);
      disp_valid    = 1'b0;
      disp_word     = 9'($urandom);
      disp_length   = 11'($urandom);
      disp_position = 11'($urandom);
      disp_depth    = 12'($urandom);
      disp_reset    = 1'($urandom);

      // completion, or rst_n part way through the frame
      if (flags[F_ABORT]) begin
        repeat (int'(field(frame, 14))) @(negedge clk);
        pulse_reset(2);
      end else begin
        while (!finished) @(negedge clk);
      end
    end

    repeat (20) @(negedge clk);
    $display("copy unit case %s: %0d frames accepted, %0d completed, %0d bytes checked, %0d errors",
             name, count, frames_done, bytes_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
