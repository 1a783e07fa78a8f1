// -----------------------------------------------------------------------------
// lzs_reorder.sv
// Reorder buffer pages, write packing and in-order read
// -----------------------------------------------------------------------------

module lzs_reorder
  import lzs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            bus_tick,
  input  logic                            eg_reset,

  // frame open, in arrival order
  input  logic                            fo_valid,
  input  logic [SEQ_BITS-1:0]             fo_seq,
  input  logic [7:0]                      fo_context,

  // frame bind, at dispatch
  input  logic                            fb_valid,
  input  logic [UNIT_BITS-1:0]            fb_unit,
  input  logic [SEQ_BITS-1:0]             fb_seq,
  input  logic                            fb_length_error,

  // decoded byte streams
  input  logic [COPY_UNITS-1:0]           rb_valid,
  output logic [COPY_UNITS-1:0]           rb_ready,
  input  logic [COPY_UNITS-1:0][7:0]      rb_data,
  input  logic [COPY_UNITS-1:0]           rb_last,
  input  logic [COPY_UNITS-1:0]           rb_error,

  // egress stream
  output logic                            eo_valid,
  input  logic                            eo_ready,
  input  logic                            eg_valid,
  input  logic                            eg_sof,
  output logic [7:0]                      eo_data,
  output logic                            eo_sof,
  output logic                            eo_eof,

  output logic                            delivered,
  output logic                            idle
);

  localparam int PAGE_BITS      = $clog2(PAGES);
  localparam int PAGE_WORDS     = PAGE_BYTES / 4;
  localparam int WORD_BITS_PAGE = $clog2(PAGE_WORDS);
  localparam int BANK_PAGES     = 512 * 4 / PAGE_BYTES;
  localparam int BANKS          = PAGES / BANK_PAGES;
  localparam int BANK_BITS      = $clog2(BANKS);
  localparam int LEN_BITS       = 12;
  localparam int COUNT_BITS     = $clog2(PAGES + 1);
  localparam int FRAMES         = QUEUE_DEPTH;

  typedef logic [PAGE_BITS-1:0] page_t;

  // ---------------------------------------------------------------------------
  // Frame table
  // ---------------------------------------------------------------------------

  logic [FRAMES-1:0]                 frame_open;
  logic [FRAMES-1:0][7:0]            frame_context;
  logic [FRAMES-1:0]                 frame_bound;
  logic [FRAMES-1:0][UNIT_BITS-1:0]  frame_unit;
  logic [FRAMES-1:0]                 frame_length_error;
  logic [FRAMES-1:0]                 frame_decode_error;
  logic [FRAMES-1:0]                 frame_ended;
  logic [FRAMES-1:0][LEN_BITS-1:0]   frame_length;
  logic [FRAMES-1:0][PAGE_BITS-1:0]  frame_first_page;
  logic [FRAMES-1:0][4:0]            frame_pages;

  logic [SEQ_BITS-1:0]               oldest;

  // ---------------------------------------------------------------------------
  // Input buffers, two beats per unit
  // ---------------------------------------------------------------------------

  logic [COPY_UNITS-1:0][1:0][9:0]   in_beat;
  logic [COPY_UNITS-1:0]             in_read;
  logic [COPY_UNITS-1:0]             in_write;
  logic [COPY_UNITS-1:0][1:0]        in_count;
  logic [COPY_UNITS-1:0]             in_push;
  logic [COPY_UNITS-1:0]             in_pop;
  logic [COPY_UNITS-1:0][7:0]        head_data;
  logic [COPY_UNITS-1:0]             head_last;
  logic [COPY_UNITS-1:0]             head_error;
  logic [COPY_UNITS-1:0]             head_valid;

  always_comb begin
    for (int unit = 0; unit < COPY_UNITS; unit++) begin
      logic [1:0][9:0] beats;
      logic [9:0]      head;
      beats            = in_beat[unit];
      head             = beats[in_read[unit]];
      in_push[unit]    = rb_valid[unit] && rb_ready[unit];
      head_valid[unit] = (in_count[unit] != 2'd0);
      head_data[unit]  = head[7:0];
      head_last[unit]  = head[8];
      head_error[unit] = head[9];
    end
  end

  // rb_ready is registered, so it promises room for one beat more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_read  <= '0;
      in_write <= '0;
      in_count <= '0;
      rb_ready <= '0;
    end else begin
      for (int unit = 0; unit < COPY_UNITS; unit++) begin
        logic [1:0] count_next;
        count_next = in_count[unit] + {1'b0, in_push[unit]} - {1'b0, in_pop[unit]};
        in_count[unit] <= count_next;
        rb_ready[unit] <= (count_next <= 2'd1);
        if (in_push[unit]) begin
          in_write[unit] <= ~in_write[unit];
        end
        if (in_pop[unit]) begin
          in_read[unit] <= ~in_read[unit];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < COPY_UNITS; unit++) begin
      logic [1:0][9:0] beats;
      beats                 = in_beat[unit];
      beats[in_write[unit]] = {rb_error[unit], rb_last[unit], rb_data[unit]};
      if (in_push[unit]) begin
        in_beat[unit] <= beats;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unit bindings and packers
  // ---------------------------------------------------------------------------

  logic [COPY_UNITS-1:0]                 unit_bound;
  logic [COPY_UNITS-1:0][SEQ_BITS-1:0]   unit_seq;
  logic [COPY_UNITS-1:0]                 unit_queued;
  logic [COPY_UNITS-1:0][SEQ_BITS-1:0]   unit_queued_seq;
  logic [COPY_UNITS-1:0]                 unit_ending;
  logic [COPY_UNITS-1:0]                 unit_error;
  logic [COPY_UNITS-1:0][LEN_BITS-1:0]   unit_offset;
  logic [COPY_UNITS-1:0]                 unit_has_page;
  logic [COPY_UNITS-1:0][4:0]            unit_pages;
  logic [COPY_UNITS-1:0][PAGE_BITS-1:0]  unit_page;
  logic [COPY_UNITS-1:0][9:0]            unit_words;
  logic [COPY_UNITS-1:0][2:0][7:0]       unit_pack;

  logic [COPY_UNITS-1:0]                 pend_valid;
  logic [COPY_UNITS-1:0]                 pend_full;
  logic [COPY_UNITS-1:0][PAGE_BITS-1:0]  pend_page;
  logic [COPY_UNITS-1:0][WORD_BITS_PAGE-1:0] pend_word;
  logic [COPY_UNITS-1:0][WORD_BITS-1:0]  pend_data;
  logic [COPY_UNITS-1:0][3:0]            pend_mask;
  logic [COPY_UNITS-1:0]                 pend_grant;

  logic [COPY_UNITS-1:0]                 take_byte;
  logic [COPY_UNITS-1:0]                 take_end;
  logic [COPY_UNITS-1:0]                 finalize;
  logic [COPY_UNITS-1:0]                 page_request;
  logic [COPY_UNITS-1:0]                 page_grant;
  page_t                                 alloc_page;

  always_comb begin
    for (int unit = 0; unit < COPY_UNITS; unit++) begin
      logic                active;
      logic                pend_free;
      logic [LEN_BITS-1:0] offset;
      logic [1:0]          lane;
      active    = unit_bound[unit] && !unit_ending[unit];
      pend_free = !pend_valid[unit] || pend_grant[unit];
      offset    = unit_offset[unit];
      lane      = offset[1:0];

      take_byte[unit]    = active && head_valid[unit] && !head_last[unit] && unit_has_page[unit]
                           && ((lane != 2'd3) || pend_free);
      take_end[unit]     = active && head_valid[unit] && head_last[unit]
                           && ((lane == 2'd0) || pend_free);
      page_request[unit] = active && head_valid[unit] && !head_last[unit] && !unit_has_page[unit];
      finalize[unit]     = unit_ending[unit] && !pend_valid[unit];
      in_pop[unit]       = take_byte[unit] || take_end[unit];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_bound    <= '0;
      unit_queued   <= '0;
      unit_ending   <= '0;
      unit_has_page <= '0;
      unit_pages    <= '0;
      unit_offset   <= '0;
      unit_words    <= '0;
      pend_valid    <= '0;
    end else begin
      for (int unit = 0; unit < COPY_UNITS; unit++) begin
        logic                bind_here;
        logic                free_now;
        logic [LEN_BITS-1:0] offset;
        bind_here = fb_valid && (int'(fb_unit) == unit);
        free_now  = !unit_bound[unit] || finalize[unit];
        offset    = unit_offset[unit];

        // binding, with one more queued behind a frame still flushing
        if (free_now) begin
          if (unit_queued[unit]) begin
            unit_bound[unit]  <= 1'b1;
            unit_queued[unit] <= bind_here;
          end else begin
            unit_bound[unit]  <= bind_here;
          end
        end else if (bind_here) begin
          unit_queued[unit] <= 1'b1;
        end

        if (finalize[unit]) begin
          unit_ending[unit]   <= 1'b0;
          unit_has_page[unit] <= 1'b0;
          unit_pages[unit]    <= '0;
          unit_offset[unit]   <= '0;
          unit_words[unit]    <= '0;
        end else begin
          if (take_byte[unit]) begin
            unit_offset[unit] <= unit_offset[unit] + LEN_BITS'(1);
            if (offset[6:0] == 7'h7f) begin
              unit_has_page[unit] <= 1'b0;
            end
          end
          if (take_end[unit]) begin
            unit_ending[unit] <= 1'b1;
          end
          if (page_grant[unit]) begin
            unit_has_page[unit] <= 1'b1;
            unit_pages[unit]    <= unit_pages[unit] + 5'd1;
          end
          if (pend_grant[unit] && pend_full[unit]) begin
            unit_words[unit] <= unit_words[unit] + 10'd1;
          end
        end

        if (take_byte[unit] && (offset[1:0] == 2'd3)) begin
          pend_valid[unit] <= 1'b1;
        end else if (take_end[unit] && (offset[1:0] != 2'd0)) begin
          pend_valid[unit] <= 1'b1;
        end else if (pend_grant[unit]) begin
          pend_valid[unit] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < COPY_UNITS; unit++) begin
      logic [LEN_BITS-1:0] offset;
      logic [1:0]          lane;
      logic [2:0][7:0]     pack;
      logic [2:0][7:0]     pack_next;
      offset          = unit_offset[unit];
      lane            = offset[1:0];
      pack            = unit_pack[unit];
      pack_next       = pack;
      pack_next[lane] = head_data[unit];

      if (free_bind(unit)) begin
        unit_seq[unit] <= unit_queued[unit] ? unit_queued_seq[unit] : fb_seq;
      end
      if (fb_valid && (int'(fb_unit) == unit)) begin
        unit_queued_seq[unit] <= fb_seq;
      end
      if (take_end[unit]) begin
        unit_error[unit] <= head_error[unit];
      end
      if (page_grant[unit]) begin
        unit_page[unit] <= alloc_page;
      end

      if (take_byte[unit] && (lane != 2'd3)) begin
        unit_pack[unit] <= pack_next;
      end

      // a full word, or the partial last word of a frame
      if (take_byte[unit] && (lane == 2'd3)) begin
        pend_full[unit] <= 1'b1;
        pend_data[unit] <= {head_data[unit], pack[2], pack[1], pack[0]};
        pend_mask[unit] <= 4'b1111;
        pend_page[unit] <= unit_page[unit];
        pend_word[unit] <= offset[6:2];
      end else if (take_end[unit] && (lane != 2'd0)) begin
        pend_full[unit] <= 1'b0;
        pend_data[unit] <= {8'd0, pack[2], pack[1], pack[0]};
        pend_page[unit] <= unit_page[unit];
        pend_word[unit] <= offset[6:2];
        case (lane)
          2'd1:    pend_mask[unit] <= 4'b0001;
          2'd2:    pend_mask[unit] <= 4'b0011;
          default: pend_mask[unit] <= 4'b0111;
        endcase
      end
    end
  end

  // the unit takes a new current binding this cycle
  function automatic logic free_bind(int unit);
    logic bind_here;
    bind_here = fb_valid && (int'(fb_unit) == unit);
    return (!unit_bound[unit] || finalize[unit]) && (unit_queued[unit] || bind_here);
  endfunction

  // ---------------------------------------------------------------------------
  // Page allocation
  // ---------------------------------------------------------------------------

  logic [PAGES-1:0]          free_map;
  logic [COUNT_BITS-1:0]     free_count;
  logic [COUNT_BITS-1:0]     spare;
  logic [COPY_UNITS-1:0]     writes_oldest;
  logic                      alloc_young;
  logic                      alloc_valid;
  logic [SEQ_BITS-1:0]       alloc_seq;
  logic                      young_ok;
  logic                      release_valid;
  page_t                     release_page;
  logic                      deliver;
  logic [SEQ_BITS-1:0]       oldest_next;

  always_comb begin
    alloc_page = '0;
    for (int page = PAGES - 1; page >= 0; page--) begin
      if (free_map[page]) begin
        alloc_page = PAGE_BITS'(page);
      end
    end
  end

  // spare is the number of free pages plus the pages the oldest frame
  // holds, less 16. Other frames take a page only while it is above zero,
  // so the oldest frame can always grow to 16 pages.
  assign young_ok = (spare != '0);

  // Whether a unit writes the oldest frame is registered to shorten the
  // allocation path. It is one cycle old after a delivery or a new binding,
  // so no page is handed out in the cycle after either.
  logic [COPY_UNITS-1:0] seq_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_oldest <= '0;
      seq_changed   <= '0;
    end else begin
      for (int unit = 0; unit < COPY_UNITS; unit++) begin
        writes_oldest[unit] <= frame_open[oldest] && (unit_seq[unit] == oldest);
        seq_changed[unit]   <= free_bind(unit);
      end
    end
  end

  always_comb begin
    page_grant    = '0;
    alloc_valid   = 1'b0;
    alloc_seq   = '0;
    for (int unit = COPY_UNITS - 1; unit >= 0; unit--) begin
      logic allowed;
      allowed = (free_count != '0) && !delivered && !seq_changed[unit]
                && (writes_oldest[unit] || young_ok);
      if (page_request[unit] && allowed) begin
        page_grant       = '0;
        page_grant[unit] = 1'b1;
        alloc_valid      = 1'b1;
        alloc_seq        = unit_seq[unit];
      end
    end
  end

  logic [PAGES-1:0][PAGE_BITS-1:0] next_page;

  logic  alloc_started;
  page_t alloc_previous;

  assign alloc_young = |(page_grant & ~writes_oldest);

  always_comb begin
    alloc_started  = 1'b0;
    alloc_previous = '0;
    for (int unit = 0; unit < COPY_UNITS; unit++) begin
      if (page_grant[unit]) begin
        alloc_started  = (unit_pages[unit] != '0);
        alloc_previous = unit_page[unit];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_started) begin
      next_page[alloc_previous] <= alloc_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map   <= '1;
      free_count <= COUNT_BITS'(PAGES);
      spare      <= COUNT_BITS'(PAGES - PAGES_PER_FRAME);
    end else begin
      logic [PAGES-1:0] map_next;
      map_next = free_map;
      if (alloc_valid) begin
        map_next[alloc_page] = 1'b0;
      end
      if (release_valid) begin
        map_next[release_page] = 1'b1;
      end
      free_map   <= map_next;
      free_count <= free_count + COUNT_BITS'(release_valid) - COUNT_BITS'(alloc_valid);

      // the next frame's pages join the reserve as it becomes the oldest
      if (deliver && frame_open[oldest_next]) begin
        spare <= spare - COUNT_BITS'(alloc_young) + COUNT_BITS'(frame_pages[oldest_next])
                 + COUNT_BITS'(alloc_valid && (alloc_seq == oldest_next));
      end else begin
        spare <= spare - COUNT_BITS'(alloc_young);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame table updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open  <= '0;
      frame_bound <= '0;
      frame_ended <= '0;
    end else begin
      if (deliver) begin
        frame_open[oldest] <= 1'b0;
      end
      if (fo_valid) begin
        frame_open[fo_seq]  <= 1'b1;
        frame_bound[fo_seq] <= 1'b0;
        frame_ended[fo_seq] <= 1'b0;
      end
      if (fb_valid) begin
        frame_bound[fb_seq] <= 1'b1;
      end
      for (int unit = 0; unit < COPY_UNITS; unit++) begin
        if (finalize[unit]) begin
          frame_ended[unit_seq[unit]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fo_valid) begin
      frame_context[fo_seq] <= fo_context;
      frame_pages[fo_seq]   <= '0;
    end
    if (fb_valid) begin
      frame_unit[fb_seq]         <= fb_unit;
      frame_length_error[fb_seq] <= fb_length_error;
    end
    for (int unit = 0; unit < COPY_UNITS; unit++) begin
      if (finalize[unit]) begin
        frame_length[unit_seq[unit]]       <= unit_offset[unit];
        frame_decode_error[unit_seq[unit]] <= unit_error[unit];
      end
    end
    for (int unit = 0; unit < COPY_UNITS; unit++) begin
      if (page_grant[unit]) begin
        frame_pages[unit_seq[unit]] <= unit_pages[unit] + 5'd1;
      end
    end
    if (alloc_valid && !alloc_started) begin
      frame_first_page[alloc_seq] <= alloc_page;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM write arbitration, one round robin per bank
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                      bank_write;
  logic [BANKS-1:0][ADDR_BITS-1:0]       bank_write_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]       bank_write_data;
  logic [BANKS-1:0][3:0]                 bank_write_mask;
  logic [BANKS-1:0][UNIT_BITS-1:0]       bank_last;
  logic [BANKS-1:0][COPY_UNITS-1:0]      bank_grant;
  logic [BANKS-1:0][UNIT_BITS-1:0]       bank_grant_unit;

  function automatic logic bank_request(int unit, int bank);
    page_t page;
    page = pend_page[unit];
    return pend_valid[unit] && (int'(page[PAGE_BITS-1 -: BANK_BITS]) == bank);
  endfunction

  always_comb begin
    pend_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [COPY_UNITS-1:0] grant;
      grant                 = '0;
      bank_grant_unit[bank] = '0;
      for (int unit = COPY_UNITS - 1; unit >= 0; unit--) begin
        if (bank_request(unit, bank)) begin
          grant                 = '0;
          grant[unit]           = 1'b1;
          bank_grant_unit[bank] = UNIT_BITS'(unit);
        end
      end
      for (int unit = COPY_UNITS - 1; unit >= 0; unit--) begin
        if (bank_request(unit, bank) && (unit > int'(bank_last[bank]))) begin
          grant                 = '0;
          grant[unit]           = 1'b1;
          bank_grant_unit[bank] = UNIT_BITS'(unit);
        end
      end
      bank_grant[bank] = grant;
      pend_grant       = pend_grant | grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      bank_last  <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_write[bank] <= |bank_grant[bank];
        if (|bank_grant[bank]) begin
          bank_last[bank] <= bank_grant_unit[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      page_t page;
      page = pend_page[bank_grant_unit[bank]];
      if (|bank_grant[bank]) begin
        bank_write_addr[bank] <= {page[PAGE_BITS-BANK_BITS-1:0], pend_word[bank_grant_unit[bank]]};
        bank_write_data[bank] <= pend_data[bank_grant_unit[bank]];
        bank_write_mask[bank] <= pend_mask[bank_grant_unit[bank]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  logic                                  read_valid;
  page_t                                 read_page;
  logic [WORD_BITS_PAGE-1:0]             read_word;
  logic [BANKS-1:0][WORD_BITS-1:0]       bank_read_data;
  logic [BANKS-1:0][WORD_BITS-1:0]       bank_read_q;
  logic                                  read_d1;
  logic [BANK_BITS-1:0]                  read_bank_d1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    lzs_sram_2p u_sram (
      .a_clk   (clk),
      .a_read  (1'b0),
      .a_write (bank_write[bank]),
      .a_addr  (bank_write_addr[bank]),
      .a_wdata (bank_write_data[bank]),
      .a_mask  (bank_write_mask[bank]),
      .a_rdata (),
      .b_clk   (clk),
      .b_read  (read_valid && (read_page[PAGE_BITS-1 -: BANK_BITS] == BANK_BITS'(bank))),
      .b_write (1'b0),
      .b_addr  ({read_page[PAGE_BITS-BANK_BITS-1:0], read_word}),
      .b_wdata ('0),
      .b_mask  ('0),
      .b_rdata (bank_read_data[bank])
    );

    // The read register sits beside its bank, because the SRAM's 6.6 ns
    // read at the slow corner leaves no room for the bank mux and the wire.
    always_ff @(posedge clk) begin
      if (read_d1 && (read_bank_d1 == BANK_BITS'(bank))) begin
        bank_read_q[bank] <= bank_read_data[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch of the oldest frame
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CONTEXT,
    DATA,
    STATUS,
    CLOSING
  } phase_t;

  phase_t                    phase;
  logic                      rewind;
  logic [LEN_BITS-1:0]       fetch_offset;
  page_t                     fetch_page;
  logic                      fetch_done;
  logic [1:0]                word_reserved;
  logic                      fetch;
  logic                      fetch_finish;
  page_t                     fetch_page_now;
  logic                      oldest_writing;
  logic [9:0]                oldest_words;
  logic                      read_d2;
  logic [BANK_BITS-1:0]      read_bank_d2;
  logic                      word_pop;

  // The oldest frame's state is copied into registers to keep the table
  // muxes off the fetch path. The copy is one cycle old, which only delays
  // a fetch, except right after a delivery, when the fetch waits a cycle.
  logic                      oldest_open;
  logic                      oldest_ended;
  logic [LEN_BITS-1:0]       oldest_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_open    <= 1'b0;
      oldest_ended   <= 1'b0;
      oldest_writing <= 1'b0;
    end else begin
      oldest_open    <= frame_open[oldest];
      oldest_ended   <= frame_ended[oldest];
      oldest_writing <= 1'b0;
      // the oldest frame's unit may still be flushing a younger frame
      for (int unit = 0; unit < COPY_UNITS; unit++) begin
        if ((int'(frame_unit[oldest]) == unit) && unit_bound[unit] && (unit_seq[unit] == oldest)) begin
          oldest_writing <= frame_open[oldest] && frame_bound[oldest] && !frame_ended[oldest];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    oldest_length <= frame_length[oldest];
    for (int unit = 0; unit < COPY_UNITS; unit++) begin
      if (int'(frame_unit[oldest]) == unit) begin
        oldest_words <= unit_words[unit];
      end
    end
  end

  always_comb begin
    fetch = 1'b0;
    if (oldest_open && !delivered && (word_reserved != 2'd2)) begin
      if (oldest_ended) begin
        fetch = (fetch_offset < oldest_length);
      end else if (oldest_writing) begin
        fetch = (fetch_offset[LEN_BITS-1:2] < oldest_words);
      end
    end
  end

  assign fetch_finish = oldest_open && oldest_ended && !delivered && !fetch_done
                        && (fetch_offset >= oldest_length);

  always_comb begin
    if (fetch_offset == '0) begin
      fetch_page_now = frame_first_page[oldest];
    end else if (fetch_offset[6:0] == 7'd0) begin
      fetch_page_now = next_page[fetch_page];
    end else begin
      fetch_page_now = fetch_page;
    end
  end

  // A page goes back once the first word of the next page is fetched, when
  // its link has been read, and the last page at delivery. A page released
  // at its last word could be handed out and relinked before the fetch
  // follows its link.
  assign release_valid = (fetch && (fetch_offset[6:0] == 7'd0) && (fetch_offset != '0))
                         || (deliver && (oldest_length != '0));
  assign release_page  = fetch_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_d1       <= 1'b0;
      read_d2       <= 1'b0;
      fetch_offset  <= '0;
      fetch_done    <= 1'b0;
      word_reserved <= '0;
    end else if (rewind) begin
      read_valid    <= 1'b0;
      read_d1       <= 1'b0;
      read_d2       <= 1'b0;
      fetch_offset  <= '0;
      fetch_done    <= 1'b0;
      word_reserved <= '0;
    end else begin
      read_valid    <= fetch;
      read_d1       <= read_valid;
      read_d2       <= read_d1;
      word_reserved <= word_reserved + 2'(fetch) - 2'(word_pop);
      if (deliver) begin
        fetch_offset <= '0;
        fetch_done   <= 1'b0;
      end else begin
        if (fetch) begin
          fetch_offset <= fetch_offset + LEN_BITS'(4);
        end
        if (fetch_finish) begin
          fetch_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_page <= fetch_page_now;
      read_page  <= fetch_page_now;
      read_word  <= fetch_offset[6:2];
    end
    if (read_valid) begin
      read_bank_d1 <= read_page[PAGE_BITS-1 -: BANK_BITS];
    end
    if (read_d1) begin
      read_bank_d2 <= read_bank_d1;
    end
  end

  // two-word buffer
  logic [1:0][WORD_BITS-1:0] word_buffer;
  logic [WORD_BITS-1:0]      word_current;
  logic                      word_read;
  logic                      word_write;
  logic [1:0]                word_count;

  always_ff @(posedge clk) begin
    if (read_d2) begin
      word_buffer[word_write] <= bank_read_q[read_bank_d2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_read  <= 1'b0;
      word_write <= 1'b0;
      word_count <= '0;
    end else if (rewind) begin
      word_read  <= 1'b0;
      word_write <= 1'b0;
      word_count <= '0;
    end else begin
      word_count <= word_count + 2'(read_d2) - 2'(word_pop);
      if (read_d2) begin
        word_write <= ~word_write;
      end
      if (word_pop) begin
        word_read <= ~word_read;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress stream
  // ---------------------------------------------------------------------------

  logic [LEN_BITS-1:0] emit_offset;
  logic                discard;
  logic                slot_free;
  logic                data_end;
  logic                byte_ready;
  logic                emit_byte;
  logic                send_context;
  logic                send_status;
  logic [7:0]          word_byte;
  logic                context_waiting;
  logic                context_shown;

  assign slot_free    = bus_tick && (!eo_valid || eo_ready) && !eg_reset;
  assign data_end     = oldest_ended && (emit_offset == oldest_length);
  assign byte_ready   = (phase == DATA) && !data_end && (word_count != 2'd0);
  assign emit_byte    = byte_ready && (discard || slot_free);
  assign send_context = (phase == CONTEXT) && frame_open[oldest] && slot_free;
  assign send_status  = (phase == STATUS) && slot_free;
  assign word_pop     = emit_byte && ((emit_offset[1:0] == 2'd3)
                        || (oldest_ended && (emit_offset + LEN_BITS'(1) == oldest_length)));
  assign word_current = word_buffer[word_read];
  assign word_byte    = word_current[8 * emit_offset[1:0] +: 8];
  assign oldest_next  = oldest + SEQ_BITS'(1);

  // An egress reset drops the oldest frame only once its context byte has
  // been presented at the pins. Otherwise the frame is sent again from its
  // start, because the reset empties the port of the bytes it held. Its
  // pages are all still held then: at most one data byte has left.
  assign context_shown = (phase != CONTEXT) && !(eo_valid && eo_sof) && !context_waiting;
  assign rewind        = eg_reset && (phase != CONTEXT) && !discard && !context_shown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_waiting <= 1'b0;
    end else if (eg_reset) begin
      context_waiting <= 1'b0;
    end else if (bus_tick && eo_valid && eo_ready && eo_sof) begin
      context_waiting <= 1'b1;
    end else if (eg_valid && eg_sof) begin
      context_waiting <= 1'b0;
    end
  end

  always_comb begin
    deliver = 1'b0;
    if (phase == CLOSING) begin
      deliver = bus_tick && eo_valid && eo_ready;
    end
    if ((phase == STATUS) && discard) begin
      deliver = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= CONTEXT;
      oldest      <= '0;
      emit_offset <= '0;
      discard     <= 1'b0;
      eo_valid    <= 1'b0;
      delivered   <= 1'b0;
    end else begin
      delivered <= deliver;

      if (bus_tick) begin
        if (send_context || emit_byte || send_status) begin
          eo_valid <= !discard;
        end else if (eo_ready || eg_reset) begin
          eo_valid <= 1'b0;
        end
      end

      if (eg_reset && context_shown) begin
        discard <= 1'b1;
      end

      if (emit_byte) begin
        emit_offset <= emit_offset + LEN_BITS'(1);
      end

      case (phase)
        CONTEXT: begin
          if (send_context) begin
            phase <= DATA;
          end
        end
        DATA: begin
          if (data_end) begin
            phase <= STATUS;
          end
        end
        STATUS: begin
          if (send_status) begin
            phase <= CLOSING;
          end
        end
        default: begin
          if (discard || (bus_tick && eg_reset)) begin
            phase <= STATUS;
          end
        end
      endcase

      if (deliver) begin
        phase       <= CONTEXT;
        oldest      <= oldest_next;
        emit_offset <= '0;
        discard     <= 1'b0;
      end

      if (rewind) begin
        phase       <= CONTEXT;
        emit_offset <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_context) begin
      eo_data <= frame_context[oldest];
      eo_sof  <= 1'b1;
      eo_eof  <= 1'b0;
    end else if (emit_byte && !discard) begin
      eo_data <= word_byte;
      eo_sof  <= 1'b0;
      eo_eof  <= 1'b0;
    end else if (send_status) begin
      eo_data <= {6'd0, frame_length_error[oldest], frame_decode_error[oldest]};
      eo_sof  <= 1'b0;
      eo_eof  <= 1'b1;
    end
  end

  // a register, so that the gating unit at the root takes one wire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(|frame_open) && !eo_valid;
    end
  end

endmodule
