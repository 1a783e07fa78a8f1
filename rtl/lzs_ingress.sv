// -----------------------------------------------------------------------------
// lzs_ingress.sv
// Ingress port, buffer writer and frame events
// -----------------------------------------------------------------------------

module lzs_ingress (
  // ingress clock domain
  input  logic        ig_clk,
  input  logic        ig_clk_gated,
  input  logic        rst_ig_n,
  input  logic        ig_hold,
  output logic        gate_enable,

  // ingress pins
  input  logic [7:0]  ig_data,
  input  logic        ig_valid,
  input  logic        ig_sof,
  input  logic        ig_eof,
  output logic        ig_ready,

  // ingress buffer write port
  output logic        buf_write,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_wdata,
  output logic [3:0]  buf_mask,

  // core clock domain, free-running and gated
  input  logic        clk_core,
  input  logic        clk_control,
  input  logic        rst_core_n,

  // frame events
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic        ev_end,
  output logic [7:0]  ev_context,
  output logic [7:0]  ev_flags,
  output logic [8:0]  ev_word,
  output logic [1:0]  ev_byte,
  output logic        ev_length_error,

  // space released by the core
  input  logic [9:0]  rel_word,
  input  logic [3:0]  rel_frames,

  // status
  output logic        in_reset,
  output logic        frame_active,
  output logic        release_idle
);

  localparam int EVENT_BITS = 29;

  // ---------------------------------------------------------------------------
  // Byte queue on the free-running clock
  // ---------------------------------------------------------------------------

  // Two entries cover the byte that arrives while ig_ready falls, so the
  // frame logic can stall for an event or for space without losing data.
  logic [9:0]  byte_entry [2];
  logic [1:0]  byte_write_pointer;
  logic [1:0]  byte_read_pointer;
  logic [1:0]  byte_count;
  logic [1:0]  byte_count_next;
  logic        byte_push;
  logic        byte_pop;
  logic [9:0]  head;
  logic        head_valid;

  assign byte_push       = ig_valid & ig_ready;
  assign byte_count      = byte_write_pointer - byte_read_pointer;
  assign byte_count_next = byte_count + 2'(byte_push) - 2'(byte_pop);
  assign head            = byte_entry[byte_read_pointer[0]];
  assign head_valid      = (byte_count != 2'd0);

  always_ff @(posedge ig_clk or negedge rst_ig_n) begin
    if (!rst_ig_n) begin
      byte_write_pointer <= '0;
      ig_ready           <= 1'b0;
    end else begin
      byte_write_pointer <= byte_write_pointer + 2'(byte_push);
      ig_ready           <= ~ig_hold & (byte_count_next < 2'd2);
    end
  end

  always_ff @(posedge ig_clk) begin
    if (byte_push) begin
      byte_entry[byte_write_pointer[0]] <= {ig_sof, ig_eof, ig_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Released space from the core
  // ---------------------------------------------------------------------------

  logic [9:0] rel_word_gray_core;
  logic [3:0] rel_frames_gray_core;
  logic [9:0] rel_word_gray;
  logic [3:0] rel_frames_gray;
  logic [9:0] rel_word_ig;
  logic [3:0] rel_frames_ig;

  lzs_sync #(
    .WIDTH (14)
  ) u_sync_release (
    .clk   (ig_clk),
    .rst_n (rst_ig_n),
    .d     ({rel_word_gray_core, rel_frames_gray_core}),
    .q     ({rel_word_gray, rel_frames_gray})
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rel_word_ig[i] = ^(rel_word_gray >> i);
    end
    for (int i = 0; i < 4; i++) begin
      rel_frames_ig[i] = ^(rel_frames_gray >> i);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame logic on the gated clock
  // ---------------------------------------------------------------------------

  logic        frame_open;
  logic [10:0] frame_count;
  logic [9:0]  write_word;
  logic [1:0]  write_byte;
  logic [9:0]  start_word;
  logic [7:0]  context_byte;
  logic [7:0]  flags_byte;
  logic [3:0]  frames_started;
  logic        held;
  logic        pend_header;
  logic        pend_end;
  logic        pend_error;
  logic [7:0]  end_context;
  logic [9:0]  end_word;
  logic [1:0]  end_byte;

  logic        head_sof;
  logic        head_eof;
  logic [7:0]  head_data;
  logic [9:0]  used_words;
  logic        word_free;
  logic        credit_free;
  logic        event_push;
  logic        event_ready;
  logic [EVENT_BITS-1:0] event_data;

  assign head_sof    = head[9];
  assign head_eof    = head[8];
  assign head_data   = head[7:0];
  assign used_words  = write_word - rel_word_ig;
  assign word_free   = (used_words < 10'd512);
  assign credit_free = ((frames_started - rel_frames_ig) < 4'(lzs_pkg::QUEUE_DEPTH));

  // next state
  logic        frame_open_d;
  logic [10:0] frame_count_d;
  logic [9:0]  write_word_d;
  logic [1:0]  write_byte_d;
  logic [9:0]  start_word_d;
  logic [7:0]  context_byte_d;
  logic [7:0]  flags_byte_d;
  logic [3:0]  frames_started_d;
  logic        held_d;
  logic        pend_header_d;
  logic        pend_end_d;
  logic        pend_error_d;
  logic [7:0]  end_context_d;
  logic [9:0]  end_word_d;
  logic [1:0]  end_byte_d;
  logic        store;
  logic        close;
  logic        close_error;
  logic        drop_frame;

  // Events leave in order, one per cycle, while bytes go on. A byte that
  // would need a register still holding an unsent event waits instead.
  always_comb begin
    frame_open_d     = frame_open;
    frame_count_d    = frame_count;
    write_word_d     = write_word;
    write_byte_d     = write_byte;
    start_word_d     = start_word;
    context_byte_d   = context_byte;
    flags_byte_d     = flags_byte;
    frames_started_d = frames_started;
    held_d           = held;
    pend_header_d    = pend_header;
    pend_end_d       = pend_end;
    pend_error_d     = pend_error;
    end_context_d    = end_context;
    end_word_d       = end_word;
    end_byte_d       = end_byte;
    byte_pop         = 1'b0;
    store            = 1'b0;
    close            = 1'b0;
    close_error      = 1'b0;
    drop_frame       = 1'b0;
    event_push       = 1'b0;
    event_data       = '0;

    // event output, a header before the end of the same frame
    if (pend_header) begin
      event_push = 1'b1;
      event_data = {1'b0, context_byte, flags_byte, start_word[8:0], 2'd2, 1'b0};
      if (event_ready) begin
        pend_header_d = 1'b0;
      end
    end else if (pend_end) begin
      event_push = 1'b1;
      event_data = {1'b1, end_context, 8'd0, end_word[8:0], end_byte, pend_error};
      if (event_ready) begin
        pend_end_d = 1'b0;
      end
    end

    // Byte intake. An ingress reset first stores every byte already taken,
    // then closes the open frame at its last byte. ig_ready is registered,
    // so at the first edge that sees ig_hold a byte can still be taken; the
    // frame is closed, dropped or held only once ig_ready is low and the
    // queue is empty, when no further byte can arrive and every byte taken
    // has been stored.
    if (ig_hold && !head_valid && !ig_ready) begin
      if (frame_open && (frame_count == 11'd1)) begin
        // a frame without its header has sent no event and is dropped
        drop_frame = 1'b1;
      end else if (frame_open && !pend_end) begin
        close       = 1'b1;
        close_error = 1'b1;
      end else if (!frame_open && !pend_header && !pend_end) begin
        held_d = 1'b1;
      end
    end else begin
      held_d = held && ig_hold;
      if (head_valid) begin
        if (head_sof && frame_open) begin
          // new frame inside a frame: close the old one, keep the byte
          if (!pend_end) begin
            close       = 1'b1;
            close_error = 1'b1;
          end
        end else if (head_sof) begin
          if (credit_free && word_free && !pend_header && !(head_eof && pend_end)) begin
            byte_pop         = 1'b1;
            store            = 1'b1;
            frame_open_d     = 1'b1;
            frame_count_d    = 11'd1;
            start_word_d     = write_word;
            context_byte_d   = head_data;
            flags_byte_d     = 8'd0;
            frames_started_d = frames_started + 4'd1;
            write_byte_d     = write_byte + 2'd1;
            if (head_eof) begin
              close       = 1'b1;
              close_error = 1'b1;
            end
          end
        end else if (!frame_open) begin
          byte_pop = 1'b1;
        end else if (frame_count == 11'(lzs_pkg::MAX_FRAME_BYTES)) begin
          // oversize: drop the byte and cut the frame
          if (!pend_end) begin
            byte_pop    = 1'b1;
            close       = 1'b1;
            close_error = 1'b1;
          end
        end else if ((word_free || (write_byte != 2'd0))
                     && !((frame_count == 11'd1) && pend_end)
                     && !(head_eof && pend_end)) begin
          byte_pop      = 1'b1;
          store         = 1'b1;
          frame_count_d = frame_count + 11'd1;
          {write_word_d, write_byte_d} = {write_word, write_byte} + 12'd1;
          if (frame_count == 11'd1) begin
            flags_byte_d  = head_data;
            pend_header_d = 1'b1;
          end
          if (head_eof) begin
            close = 1'b1;
          end
        end
      end
    end

    // a frame shorter than its header ends right after the header
    if (close) begin
      frame_open_d  = 1'b0;
      pend_end_d    = 1'b1;
      pend_error_d  = close_error;
      end_context_d = context_byte_d;
      if (frame_count_d == 11'd1) begin
        pend_header_d = 1'b1;
        end_word_d    = start_word_d;
        end_byte_d    = 2'd2;
      end else begin
        end_word_d    = write_word_d;
        end_byte_d    = write_byte_d;
      end
      if (write_byte_d != 2'd0) begin
        write_word_d = write_word_d + 10'd1;
        write_byte_d = 2'd0;
      end
    end

    if (drop_frame) begin
      frame_open_d     = 1'b0;
      frames_started_d = frames_started - 4'd1;
      write_word_d     = start_word;
      write_byte_d     = 2'd0;
    end
  end

  always_ff @(posedge ig_clk_gated or negedge rst_ig_n) begin
    if (!rst_ig_n) begin
      frame_open        <= 1'b0;
      frame_count       <= '0;
      write_word        <= '0;
      write_byte        <= '0;
      frames_started    <= '0;
      held              <= 1'b1;
      pend_header       <= 1'b0;
      pend_end          <= 1'b0;
      byte_read_pointer <= '0;
      buf_write         <= 1'b0;
    end else begin
      frame_open        <= frame_open_d;
      frame_count       <= frame_count_d;
      write_word        <= write_word_d;
      write_byte        <= write_byte_d;
      frames_started    <= frames_started_d;
      held              <= held_d;
      pend_header       <= pend_header_d;
      pend_end          <= pend_end_d;
      byte_read_pointer <= byte_read_pointer + 2'(byte_pop);
      buf_write         <= store;
    end
  end

  // frame fields and the buffer write register
  always_ff @(posedge ig_clk_gated) begin
    start_word   <= start_word_d;
    context_byte <= context_byte_d;
    flags_byte   <= flags_byte_d;
    pend_error   <= pend_error_d;
    end_context  <= end_context_d;
    end_word     <= end_word_d;
    end_byte     <= end_byte_d;
    if (store) begin
      buf_addr  <= write_word[8:0];
      buf_wdata <= {4{head_data}};
      buf_mask  <= 4'b0001 << write_byte;
    end
  end

  // ---------------------------------------------------------------------------
  // Root gate enable
  // ---------------------------------------------------------------------------

  always_ff @(posedge ig_clk or negedge rst_ig_n) begin
    if (!rst_ig_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (byte_count_next != 2'd0)
                   | pend_header_d
                   | pend_end_d
                   | store
                   | (ig_hold != held);
    end
  end

  // ---------------------------------------------------------------------------
  // Event FIFO into the core
  // ---------------------------------------------------------------------------

  logic [EVENT_BITS-1:0] event_out;

  lzs_afifo #(
    .WIDTH     (EVENT_BITS),
    .ADDR_BITS (2)
  ) u_events (
    .w_clk      (ig_clk_gated),
    .w_rst_n    (rst_ig_n),
    .w_valid    (event_push),
    .w_ready    (event_ready),
    .w_data     (event_data),
    .r_clk      (clk_control),
    .r_sync_clk (clk_core),
    .r_rst_n    (rst_core_n),
    .r_valid    (ev_valid),
    .r_ready    (ev_ready),
    .r_data     (event_out)
  );

  assign {ev_end, ev_context, ev_flags, ev_word, ev_byte, ev_length_error} = event_out;

  // ---------------------------------------------------------------------------
  // Release pointers into the ingress domain
  // ---------------------------------------------------------------------------

  // The core may release a whole frame at once, so Gray counters follow its
  // pointers one step per cycle to keep every crossing a single-bit change.
  logic [9:0] rel_word_follow;
  logic [3:0] rel_frames_follow;
  logic [9:0] rel_word_follow_d;
  logic [3:0] rel_frames_follow_d;

  assign rel_word_follow_d   = rel_word_follow + 10'(rel_word_follow != rel_word);
  assign rel_frames_follow_d = rel_frames_follow + 4'(rel_frames_follow != rel_frames);

  always_ff @(posedge clk_control or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rel_word_follow      <= '0;
      rel_frames_follow    <= '0;
      rel_word_gray_core   <= '0;
      rel_frames_gray_core <= '0;
      release_idle         <= 1'b1;
    end else begin
      rel_word_follow      <= rel_word_follow_d;
      rel_frames_follow    <= rel_frames_follow_d;
      rel_word_gray_core   <= rel_word_follow_d ^ (rel_word_follow_d >> 1);
      rel_frames_gray_core <= rel_frames_follow_d ^ (rel_frames_follow_d >> 1);
      release_idle         <= (rel_word_follow_d == rel_word) & (rel_frames_follow_d == rel_frames);
    end
  end

  // ---------------------------------------------------------------------------
  // Status into the core
  // ---------------------------------------------------------------------------

  // The synchronizer carries "running" so that it reads as in reset while
  // the core side itself is held. The activity flag is an OR of several
  // ingress registers, so it is registered on ig_clk first: a single flop
  // drives the synchronizer, and the OR's glitches at a frame's start or
  // end never reach clk_core.
  logic running;
  logic active;
  logic active_ig;

  always_ff @(posedge ig_clk or negedge rst_ig_n) begin
    if (!rst_ig_n) begin
      active_ig <= 1'b0;
    end else begin
      active_ig <= frame_open | head_valid | pend_header | pend_end;
    end
  end

  lzs_sync #(
    .WIDTH (2)
  ) u_sync_status (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({~held, active_ig}),
    .q     ({running, active})
  );

  assign in_reset     = ~running;
  assign frame_active = active;

endmodule
