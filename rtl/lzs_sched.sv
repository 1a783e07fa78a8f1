// -----------------------------------------------------------------------------
// lzs_sched.sv
// Frame queue, slot table, lookup and dispatch
// -----------------------------------------------------------------------------

module lzs_sched
  import lzs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  rst_map_n,

  // ingress events
  input  logic                                  ev_valid,
  output logic                                  ev_ready,
  input  logic                                  ev_end,
  input  logic [7:0]                            ev_context,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                            ev_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]                            ev_word,
  input  logic [1:0]                            ev_byte,
  input  logic                                  ev_length_error,

  // ingress release
  output logic [9:0]                            rel_word,
  output logic [3:0]                            rel_frames,

  // dispatch
  output logic [COPY_UNITS-1:0]                 disp_valid,
  input  logic [COPY_UNITS-1:0]                 disp_ready,
  output logic [COPY_UNITS-1:0][8:0]            disp_word,
  output logic [COPY_UNITS-1:0][1:0]            disp_byte,
  output logic [COPY_UNITS-1:0][10:0]           disp_length,
  output logic [COPY_UNITS-1:0][10:0]           disp_position,
  output logic [COPY_UNITS-1:0][11:0]           disp_depth,
  output logic [COPY_UNITS-1:0]                 disp_reset,

  // completion
  input  logic [COPY_UNITS-1:0]                 done_valid,
  input  logic [COPY_UNITS-1:0]                 done_error,
  input  logic [COPY_UNITS-1:0][10:0]           done_position,
  input  logic [COPY_UNITS-1:0][11:0]           done_depth,

  // crossbar bindings, client COPY_UNITS is the spill engine
  output logic [COPY_UNITS:0]                   bind_valid,
  output logic [COPY_UNITS:0][SLOT_BITS-1:0]    bind_slot,

  // spill and fill commands
  output logic                                  sp_valid,
  input  logic                                  sp_ready,
  output logic [SLOT_BITS-1:0]                  sp_slot,
  output logic                                  sp_spill,
  output logic [7:0]                            sp_old_context,
  output logic [10:0]                           sp_old_position,
  output logic [11:0]                           sp_old_depth,
  output logic                                  sp_fill,
  output logic [7:0]                            sp_new_context,
  input  logic                                  sp_done,
  input  logic [11:0]                           sp_done_depth,

  // reorder frame open, bind and delivery
  output logic                                  fo_valid,
  output logic [SEQ_BITS-1:0]                   fo_seq,
  output logic [7:0]                            fo_context,
  output logic                                  fb_valid,
  output logic [UNIT_BITS-1:0]                  fb_unit,
  output logic [SEQ_BITS-1:0]                   fb_seq,
  output logic                                  fb_length_error,
  input  logic                                  delivered,

  // counters and status
  output logic                                  count_frame_in,
  output logic                                  count_miss,
  output logic                                  count_decode_error,
  output logic                                  count_length_error,
  output logic                                  idle,

  // clock gate enables
  output logic [COPY_UNITS-1:0]                 gate_unit,
  output logic                                  gate_spill,
  output logic                                  gate_west,
  output logic                                  gate_east
);

  localparam int Q     = QUEUE_DEPTH;
  localparam int U     = COPY_UNITS;
  localparam int S     = SLOTS;
  localparam int TAIL  = 3;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // frame queue, indexed by sequence number
  logic [Q-1:0]                 fq_valid;
  logic [Q-1:0][7:0]            fq_context;
  logic [Q-1:0]                 fq_reset;
  logic [Q-1:0][8:0]            fq_word;
  logic [Q-1:0][1:0]            fq_byte;
  logic [Q-1:0]                 fq_ended;
  logic [Q-1:0][10:0]           fq_length;
  logic [Q-1:0][8:0]            fq_end_word;
  logic [Q-1:0]                 fq_length_error;
  logic [Q-1:0]                 fq_bound;
  logic [Q-1:0][SLOT_BITS-1:0]  fq_slot;
  logic [Q-1:0]                 fq_dispatched;
  logic [Q-1:0]                 fq_decoded;
  logic [Q-1:0]                 fq_delivered;

  logic [SEQ_BITS-1:0]          q_head;
  logic [SEQ_BITS-1:0]          q_tail;
  logic [SEQ_BITS:0]            q_count;
  logic [SEQ_BITS-1:0]          look_seq;
  logic [SEQ_BITS-1:0]          release_seq;
  logic [SEQ_BITS:0]            release_count;
  logic [SEQ_BITS-1:0]          deliver_seq;

  // slot table
  logic [S-1:0]                 sl_used;
  logic [S-1:0][7:0]            sl_context;
  logic [S-1:0][SEQ_BITS:0]     sl_refs;
  logic [S-1:0][10:0]           sl_position;
  logic [S-1:0][11:0]           sl_depth;
  logic [S-1:0][SLOT_BITS-1:0]  sl_age;
  logic [S-1:0]                 sl_ready;
  logic [S-1:0]                 sl_running;

  // context-written map
  logic [255:0]                 written;

  // copy units
  logic [U-1:0]                 un_busy;
  logic [U-1:0][SEQ_BITS-1:0]   un_seq;
  logic [U-1:0][SLOT_BITS-1:0]  un_slot;
  logic [U-1:0]                 un_done;
  logic [U-1:0]                 un_error;
  logic [U-1:0][10:0]           un_position;
  logic [U-1:0][11:0]           un_depth;

  // spill engine
  logic                         sp_busy;
  logic [SLOT_BITS-1:0]         sp_target;

  // ---------------------------------------------------------------------------
  // Ingress events
  // ---------------------------------------------------------------------------

  logic                         ev_take;
  logic                         ev_header;
  logic                         ev_close;
  logic [SEQ_BITS-1:0]          open_seq;
  logic [10:0]                  ev_start;
  logic [10:0]                  ev_stop;
  logic                         retire;
  logic [SEQ_BITS:0]            q_count_next;

  assign ev_take   = ev_valid & ev_ready;
  assign ev_header = ev_take & ~ev_end;
  assign ev_close  = ev_take & ev_end & (q_count != '0);
  assign open_seq  = q_tail - 1'b1;
  assign ev_start  = {fq_word[open_seq], fq_byte[open_seq]};
  assign ev_stop   = {ev_word, ev_byte};

  assign q_count_next = q_count + {{SEQ_BITS{1'b0}}, ev_header} - {{SEQ_BITS{1'b0}}, retire};

  // ready stays registered, so it leaves room for the header taken now
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= q_count_next < (SEQ_BITS+1)'(Q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_tail  <= '0;
      q_count <= '0;
    end else begin
      if (ev_header) begin
        q_tail <= q_tail + 1'b1;
      end
      if (ev_header || retire) begin
        q_count <= q_count_next;
      end
    end
  end

  // frame queue data
  always_ff @(posedge clk) begin
    if (ev_header) begin
      fq_context[q_tail] <= ev_context;
      fq_reset[q_tail]   <= ev_flags[0];
      fq_word[q_tail]    <= ev_word;
      fq_byte[q_tail]    <= ev_byte;
    end
    if (ev_close) begin
      fq_length[open_seq]       <= ev_stop - ev_start;
      fq_end_word[open_seq]     <= ev_word + {8'd0, ev_byte != 2'd0};
      fq_length_error[open_seq] <= ev_length_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup, one frame at a time in arrival order
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOOK_READ,
    LOOK_MATCH,
    LOOK_DECIDE
  } look_state_t;

  look_state_t                  look_state;
  logic [7:0]                   look_context;
  logic                         look_reset;
  logic [S-1:0]                 look_hit;
  logic                         look_written;
  logic                         look_commit_hit;
  logic                         look_commit_miss;
  logic [SLOT_BITS-1:0]         hit_slot;
  logic                         victim_valid;
  logic [SLOT_BITS-1:0]         victim_slot;
  logic                         look_commit;
  logic [SLOT_BITS-1:0]         touch_slot;
  logic                         look_start;

  assign look_start = (look_state == LOOK_READ) & fq_valid[look_seq] & ~fq_bound[look_seq];

  always_comb begin
    hit_slot = '0;
    for (int s = 0; s < S; s++) begin
      if (look_hit[s]) begin
        hit_slot = SLOT_BITS'(s);
      end
    end
  end

  assign look_commit_hit  = (look_state == LOOK_DECIDE) & (look_hit != '0);
  assign look_commit_miss = (look_state == LOOK_DECIDE) & (look_hit == '0) & victim_valid & ~sp_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_state <= LOOK_READ;
      look_seq   <= '0;
    end else begin
      unique case (look_state)
        LOOK_READ: begin
          if (look_start) begin
            look_state <= LOOK_MATCH;
          end
        end
        LOOK_MATCH: begin
          look_state <= LOOK_DECIDE;
        end
        LOOK_DECIDE: begin
          if (look_commit_hit | look_commit_miss) begin
            look_state <= LOOK_READ;
            look_seq   <= look_seq + 1'b1;
          end else begin
            look_state <= LOOK_MATCH;
          end
        end
        default: begin
          look_state <= LOOK_READ;
        end
      endcase
    end
  end

  // context compare and map read, one register stage each
  always_ff @(posedge clk) begin
    if (look_start) begin
      look_context <= fq_context[look_seq];
      look_reset   <= fq_reset[look_seq];
    end
    if (look_state == LOOK_MATCH) begin
      for (int s = 0; s < S; s++) begin
        look_hit[s] <= sl_used[s] & (sl_context[s] == look_context);
      end
      look_written <= written[look_context];
    end
  end

  // LRU victim among idle slots, registered with the compare
  logic [S-1:0]                 slot_idle;
  logic [S-1:0]                 slot_oldest;
  logic [SLOT_BITS-1:0]         oldest_slot;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      slot_idle[s] = sl_ready[s] & (sl_refs[s] == '0);
    end
    for (int s = 0; s < S; s++) begin
      slot_oldest[s] = slot_idle[s];
      for (int t = 0; t < S; t++) begin
        if (t != s && slot_idle[t] && sl_age[t] > sl_age[s]) begin
          slot_oldest[s] = 1'b0;
        end
      end
    end
    oldest_slot = '0;
    for (int s = 0; s < S; s++) begin
      if (slot_oldest[s]) begin
        oldest_slot = SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_slot  <= '0;
    end else if (look_state == LOOK_MATCH) begin
      victim_valid <= slot_idle != '0;
      victim_slot  <= oldest_slot;
    end
  end

  assign look_commit = look_commit_hit | look_commit_miss;
  assign touch_slot  = look_commit_hit ? hit_slot : victim_slot;

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  logic [Q-1:0][SEQ_BITS-1:0]   age;
  logic [Q-1:0]                 waiting;
  logic [Q-1:0]                 blocked;
  logic [Q-1:0]                 eligible;
  logic [Q-1:0]                 first_waiting;
  logic [Q-1:0]                 first_eligible;

  always_comb begin
    for (int f = 0; f < Q; f++) begin
      age[f]     = SEQ_BITS'(f) - q_head;
      waiting[f] = fq_valid[f] & ~fq_dispatched[f];
    end

    // an older frame of the same slot goes first
    for (int f = 0; f < Q; f++) begin
      blocked[f] = 1'b0;
      for (int g = 0; g < Q; g++) begin
        if (g != f && age[g] < age[f] && waiting[g] && fq_bound[g] && fq_slot[g] == fq_slot[f]) begin
          blocked[f] = 1'b1;
        end
      end
      eligible[f] = waiting[f] & fq_bound[f] & fq_ended[f] & ~blocked[f]
                    & sl_ready[fq_slot[f]] & ~sl_running[fq_slot[f]];
    end

    for (int f = 0; f < Q; f++) begin
      first_waiting[f]  = waiting[f];
      first_eligible[f] = eligible[f];
      for (int g = 0; g < Q; g++) begin
        if (g != f && age[g] < age[f] && waiting[g]) begin
          first_waiting[f] = 1'b0;
        end
        if (g != f && age[g] < age[f] && eligible[g]) begin
          first_eligible[f] = 1'b0;
        end
      end
    end
  end

  // registered choice of frame and unit
  logic                         pick_valid;
  logic [SEQ_BITS-1:0]          pick_seq;
  logic                         pick_oldest;
  logic [U-1:0]                 unit_free;
  logic                         free_any;
  logic                         free_two;
  logic [UNIT_BITS-1:0]         free_unit;
  logic                         settle;
  logic                         dispatch;
  logic [UNIT_BITS:0]           free_count;
  logic [SEQ_BITS-1:0]          first_seq;
  logic [UNIT_BITS-1:0]         first_unit;
  logic                         pick_update;

  always_comb begin
    free_count = '0;
    first_unit = '0;
    for (int u = 0; u < U; u++) begin
      unit_free[u] = ~un_busy[u] & disp_ready[u];
      free_count   = free_count + {{UNIT_BITS{1'b0}}, unit_free[u]};
    end
    for (int u = U - 1; u >= 0; u--) begin
      if (unit_free[u]) begin
        first_unit = UNIT_BITS'(u);
      end
    end
    first_seq = '0;
    for (int f = 0; f < Q; f++) begin
      if (first_eligible[f]) begin
        first_seq = SEQ_BITS'(f);
      end
    end
  end

  // the choice holds while no frame is eligible, and is not read then
  assign pick_update = (eligible != '0) | pick_valid | settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_seq    <= '0;
      pick_oldest <= 1'b0;
      free_any    <= 1'b0;
      free_two    <= 1'b0;
      free_unit   <= '0;
    end else if (pick_update) begin
      pick_valid  <= eligible != '0;
      pick_oldest <= (first_eligible & first_waiting) != '0;
      pick_seq    <= first_seq;
      free_any    <= free_count != '0;
      free_two    <= free_count > (UNIT_BITS+1)'(1);
      free_unit   <= first_unit;
    end
  end

  // the registered choice is stale in the cycle after a dispatch
  assign dispatch = pick_valid & free_any & (pick_oldest | free_two) & ~settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
    end else if (pick_update) begin
      settle <= dispatch;
    end
  end

  // dispatch registers shared by all units
  logic [SLOT_BITS-1:0]         pick_slot;
  logic [8:0]                   dp_word;
  logic [1:0]                   dp_byte;
  logic [10:0]                  dp_length;
  logic [10:0]                  dp_position;
  logic [11:0]                  dp_depth;
  logic                         dp_reset;
  logic [U-1:0]                 dp_pending;

  assign pick_slot = fq_slot[pick_seq];

  always_ff @(posedge clk) begin
    if (dispatch) begin
      dp_word     <= fq_word[pick_seq];
      dp_byte     <= fq_byte[pick_seq];
      dp_length   <= fq_length[pick_seq];
      dp_position <= sl_position[pick_slot];
      dp_depth    <= fq_reset[pick_seq] ? 12'd0 : sl_depth[pick_slot];
      dp_reset    <= fq_reset[pick_seq];
    end
  end

  always_comb begin
    for (int u = 0; u < U; u++) begin
      disp_word[u]     = dp_word;
      disp_byte[u]     = dp_byte;
      disp_length[u]   = dp_length;
      disp_position[u] = dp_position;
      disp_depth[u]    = dp_depth;
      disp_reset[u]    = dp_reset;
    end
  end

  // The gate request is registered with the commit and the gate's enable at
  // the root a cycle later, so the unit's first clock edge is the one that
  // takes disp_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_pending <= '0;
      disp_valid <= '0;
    end else begin
      for (int u = 0; u < U; u++) begin
        dp_pending[u] <= dispatch & (free_unit == UNIT_BITS'(u));
        if (dp_pending[u]) begin
          disp_valid[u] <= 1'b1;
        end else if (disp_ready[u]) begin
          disp_valid[u] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_valid        <= 1'b0;
      fb_unit         <= '0;
      fb_seq          <= '0;
      fb_length_error <= 1'b0;
    end else begin
      fb_valid <= dispatch;
      if (dispatch) begin
        fb_unit         <= UNIT_BITS'(free_unit);
        fb_seq          <= pick_seq;
        fb_length_error <= fq_length_error[pick_seq];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion, one unit per cycle
  // ---------------------------------------------------------------------------

  logic                         finish;
  logic [U-1:0]                 finish_unit;
  logic [SEQ_BITS-1:0]          finish_seq;
  logic [SLOT_BITS-1:0]         finish_slot;
  logic                         finish_error;
  logic [10:0]                  finish_position;
  logic [11:0]                  finish_depth;

  always_comb begin
    finish          = un_done != '0;
    finish_unit     = '0;
    finish_seq      = '0;
    finish_slot     = '0;
    finish_error    = 1'b0;
    finish_position = '0;
    finish_depth    = '0;
    for (int u = 0; u < U; u++) begin
      finish_unit[u] = un_done[u] & ((un_done & ((U)'(1) << u) - 1'b1)) == '0;
    end
    for (int u = 0; u < U; u++) begin
      if (finish_unit[u]) begin
        finish_seq      = finish_seq | un_seq[u];
        finish_slot     = finish_slot | un_slot[u];
        finish_error    = finish_error | un_error[u];
        finish_position = finish_position | un_position[u];
        finish_depth    = finish_depth | un_depth[u];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      un_busy <= '0;
      un_done <= '0;
    end else begin
      for (int u = 0; u < U; u++) begin
        if (dispatch && free_unit == UNIT_BITS'(u)) begin
          un_busy[u] <= 1'b1;
        end else if (finish_unit[u]) begin
          un_busy[u] <= 1'b0;
        end
        if (done_valid[u] && un_busy[u]) begin
          un_done[u] <= 1'b1;
        end else if (finish_unit[u]) begin
          un_done[u] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < U; u++) begin
      if (dispatch && free_unit == UNIT_BITS'(u)) begin
        un_seq[u]  <= pick_seq;
        un_slot[u] <= pick_slot;
      end
      if (done_valid[u]) begin
        un_error[u]    <= done_error[u];
        un_position[u] <= done_position[u];
        un_depth[u]    <= done_depth[u];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame queue flags
  // ---------------------------------------------------------------------------

  logic                         release_step;
  logic                         queue_event;
  logic [Q-1:0]                 header_mask;
  logic [Q-1:0]                 close_mask;
  logic [Q-1:0]                 commit_mask;
  logic [Q-1:0]                 dispatch_mask;
  logic [Q-1:0]                 finish_mask;
  logic [Q-1:0]                 deliver_mask;
  logic [Q-1:0]                 retire_mask;

  always_comb begin
    for (int f = 0; f < Q; f++) begin
      header_mask[f]   = ev_header && q_tail == SEQ_BITS'(f);
      close_mask[f]    = ev_close && open_seq == SEQ_BITS'(f);
      commit_mask[f]   = look_commit && look_seq == SEQ_BITS'(f);
      dispatch_mask[f] = dispatch && pick_seq == SEQ_BITS'(f);
      finish_mask[f]   = finish && finish_seq == SEQ_BITS'(f);
      deliver_mask[f]  = delivered && deliver_seq == SEQ_BITS'(f);
      retire_mask[f]   = retire && q_head == SEQ_BITS'(f);
    end
  end

  assign queue_event = ev_header | ev_close | look_commit | dispatch | finish | delivered | retire;

  assign release_step = (release_count != '0) & fq_decoded[release_seq];
  assign retire       = fq_valid[q_head] & fq_decoded[q_head] & fq_delivered[q_head]
                        & ((release_count == '0) | (release_seq != q_head));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fq_valid      <= '0;
      fq_ended      <= '0;
      fq_bound      <= '0;
      fq_dispatched <= '0;
      fq_decoded    <= '0;
      fq_delivered  <= '0;
      q_head        <= '0;
      deliver_seq   <= '0;
    end else begin
      if (queue_event) begin
        fq_valid      <= (fq_valid | header_mask) & ~retire_mask;
        fq_ended      <= (fq_ended & ~header_mask) | close_mask;
        fq_bound      <= (fq_bound & ~header_mask) | commit_mask;
        fq_dispatched <= (fq_dispatched & ~header_mask) | dispatch_mask;
        fq_decoded    <= (fq_decoded & ~header_mask) | finish_mask;
        fq_delivered  <= (fq_delivered & ~header_mask) | deliver_mask;
      end
      if (delivered) begin
        deliver_seq <= deliver_seq + 1'b1;
      end
      if (retire) begin
        q_head <= q_head + 1'b1;
      end
    end
  end

  // Written as a masked merge so that synthesis sees the single enable of
  // the whole field. A per-entry select would give eight ungated 3-bit banks.
  always_ff @(posedge clk) begin
    if (look_commit) begin
      for (int f = 0; f < Q; f++) begin
        fq_slot[f] <= (fq_slot[f] & ~{SLOT_BITS{commit_mask[f]}}) | (touch_slot & {SLOT_BITS{commit_mask[f]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release of ingress words and frame credits
  // ---------------------------------------------------------------------------

  logic [8:0]                   release_span;

  assign release_span = fq_end_word[release_seq] - rel_word[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_word      <= '0;
      rel_frames    <= '0;
      release_seq   <= '0;
      release_count <= '0;
    end else begin
      if (ev_header || release_step) begin
        release_count <= release_count + {{SEQ_BITS{1'b0}}, ev_header} - {{SEQ_BITS{1'b0}}, release_step};
      end
      if (release_step) begin
        rel_word    <= rel_word + {1'b0, release_span};
        release_seq <= release_seq + 1'b1;
      end
      if (retire) begin
        rel_frames <= rel_frames + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot table
  // ---------------------------------------------------------------------------

  logic                         slot_event;
  logic [S-1:0]                 touch_mask;
  logic [S-1:0]                 victim_mask;
  logic [S-1:0]                 filled_mask;
  logic [S-1:0]                 running_mask;
  logic [S-1:0]                 finish_mask_slot;

  always_comb begin
    for (int s = 0; s < S; s++) begin
      touch_mask[s]       = look_commit && touch_slot == SLOT_BITS'(s);
      victim_mask[s]      = look_commit_miss && victim_slot == SLOT_BITS'(s);
      filled_mask[s]      = sp_done && sp_target == SLOT_BITS'(s);
      running_mask[s]     = dispatch && pick_slot == SLOT_BITS'(s);
      finish_mask_slot[s] = finish && finish_slot == SLOT_BITS'(s);
    end
  end

  assign slot_event = look_commit | finish | sp_done | dispatch;

  // Ages step by an added bit, not a select, for the same reason as fq_slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sl_used    <= '0;
      sl_refs    <= '0;
      sl_ready   <= '1;
      sl_running <= '0;
      for (int s = 0; s < S; s++) begin
        sl_age[s] <= SLOT_BITS'(s);
      end
    end else begin
      if (slot_event) begin
        for (int s = 0; s < S; s++) begin
          sl_refs[s] <= sl_refs[s]
                        + {{SEQ_BITS{1'b0}}, touch_mask[s]}
                        - {{SEQ_BITS{1'b0}}, finish_mask_slot[s]};
        end
        sl_ready   <= (sl_ready | filled_mask) & ~victim_mask;
        sl_running <= (sl_running & ~finish_mask_slot) | running_mask;
      end

      if (look_commit_miss) begin
        sl_used <= sl_used | victim_mask;
      end

      if (look_commit) begin
        for (int s = 0; s < S; s++) begin
          if (touch_mask[s]) begin
            sl_age[s] <= '0;
          end else begin
            sl_age[s] <= sl_age[s] + SLOT_BITS'(sl_age[s] < sl_age[touch_slot]);
          end
        end
      end
    end
  end

  // the fill's zero position sits under the write enable, so the field keeps
  // its clock gate
  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (victim_mask[s]) begin
        sl_context[s] <= look_context;
      end
      if (filled_mask[s] || finish_mask_slot[s]) begin
        sl_position[s] <= filled_mask[s] ? 11'd0 : finish_position;
        sl_depth[s]    <= filled_mask[s] ? sp_done_depth : finish_depth;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context-written map and spill commands
  // ---------------------------------------------------------------------------

  logic                         sp_issue;

  // The map is set a cycle after the commit, from the command registers,
  // which is still before the next lookup reads it. Only the chip reset
  // clears it, because a core reset keeps the spilled images.
  always_ff @(posedge clk or negedge rst_map_n) begin
    if (!rst_map_n) begin
      written <= '0;
    end else if (sp_issue && sp_spill) begin
      written[sp_old_context] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_busy   <= 1'b0;
      sp_issue  <= 1'b0;
      sp_valid  <= 1'b0;
      sp_target <= '0;
    end else begin
      sp_issue <= look_commit_miss;
      if (look_commit_miss) begin
        sp_busy   <= 1'b1;
        sp_target <= victim_slot;
      end else if (sp_done) begin
        sp_busy <= 1'b0;
      end
      if (sp_issue) begin
        sp_valid <= 1'b1;
      end else if (sp_ready) begin
        sp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_commit_miss) begin
      sp_slot         <= victim_slot;
      sp_spill        <= sl_used[victim_slot];
      sp_old_context  <= sl_context[victim_slot];
      sp_old_position <= sl_position[victim_slot];
      sp_old_depth    <= sl_depth[victim_slot];
      sp_fill         <= look_written & ~look_reset;
      sp_new_context  <= look_context;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar bindings
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int u = 0; u < U; u++) begin
      bind_valid[u] = un_busy[u];
      bind_slot[u]  = un_slot[u];
    end
    bind_valid[U] = sp_busy;
    bind_slot[U]  = sp_target;
  end

  // ---------------------------------------------------------------------------
  // Reorder frame open, counters and idle
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fo_valid           <= 1'b0;
      fo_seq             <= '0;
      fo_context         <= '0;
      count_frame_in     <= 1'b0;
      count_miss         <= 1'b0;
      count_decode_error <= 1'b0;
      count_length_error <= 1'b0;
      idle               <= 1'b1;
    end else begin
      fo_valid <= ev_header;
      if (ev_header) begin
        fo_seq     <= q_tail;
        fo_context <= ev_context;
      end
      count_frame_in     <= ev_header;
      count_miss         <= look_commit_miss;
      count_decode_error <= finish & finish_error;
      count_length_error <= ev_close & ev_length_error;
      idle               <= (q_count == '0) & ~sp_busy & (un_busy == '0) & ~ev_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gate requests
  // ---------------------------------------------------------------------------

  // each gate stays open a few cycles past its last work for posted writes
  logic [U-1:0][1:0]            unit_hold;
  logic [1:0]                   spill_hold;
  logic [1:0]                   west_hold;
  logic [1:0]                   east_hold;
  logic                         west_work;
  logic                         east_work;

  always_comb begin
    west_work = sp_busy & ~sp_target[SLOT_BITS-1];
    east_work = sp_busy & sp_target[SLOT_BITS-1];
    for (int u = 0; u < U; u++) begin
      logic [SLOT_BITS-1:0] slot;
      slot      = un_slot[u];
      west_work = west_work | (un_busy[u] & ~slot[SLOT_BITS-1]);
      east_work = east_work | (un_busy[u] & slot[SLOT_BITS-1]);
    end
    if (dispatch) begin
      west_work = west_work | ~pick_slot[SLOT_BITS-1];
      east_work = east_work | pick_slot[SLOT_BITS-1];
    end
    if (look_commit_miss) begin
      west_work = west_work | ~victim_slot[SLOT_BITS-1];
      east_work = east_work | victim_slot[SLOT_BITS-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_hold  <= '0;
      spill_hold <= '0;
      west_hold  <= '0;
      east_hold  <= '0;
      gate_unit  <= '0;
      gate_spill <= 1'b0;
      gate_west  <= 1'b0;
      gate_east  <= 1'b0;
    end else begin
      for (int u = 0; u < U; u++) begin
        if (un_busy[u] || (dispatch && free_unit == UNIT_BITS'(u))) begin
          unit_hold[u] <= 2'(TAIL);
        end else if (unit_hold[u] != '0) begin
          unit_hold[u] <= unit_hold[u] - 1'b1;
        end
        gate_unit[u] <= un_busy[u] | (dispatch && free_unit == UNIT_BITS'(u)) | (unit_hold[u] != '0);
      end

      if (sp_busy || look_commit_miss) begin
        spill_hold <= 2'(TAIL);
      end else if (spill_hold != '0) begin
        spill_hold <= spill_hold - 1'b1;
      end
      gate_spill <= sp_busy | look_commit_miss | (spill_hold != '0);

      if (west_work) begin
        west_hold <= 2'(TAIL);
      end else if (west_hold != '0) begin
        west_hold <= west_hold - 1'b1;
      end
      gate_west <= west_work | (west_hold != '0);

      if (east_work) begin
        east_hold <= 2'(TAIL);
      end else if (east_hold != '0) begin
        east_hold <= east_hold - 1'b1;
      end
      gate_east <= east_work | (east_hold != '0);
    end
  end

endmodule
