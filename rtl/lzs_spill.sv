// -----------------------------------------------------------------------------
// lzs_spill.sv
// Spill, fill and clear of one history slot
// -----------------------------------------------------------------------------

module lzs_spill
  import lzs_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_bus,
  input  logic                    rst_n,
  input  logic                    rst_bus_n,
  input  logic                    bus_tick,
  input  logic                    test_mode,

  // command
  input  logic                    sp_valid,
  output logic                    sp_ready,
  input  logic                    sp_spill,
  input  logic [7:0]              sp_old_context,
  input  logic [10:0]             sp_old_position,
  input  logic [11:0]             sp_old_depth,
  input  logic                    sp_fill,
  input  logic [7:0]              sp_new_context,
  output logic                    sp_done,
  output logic [11:0]             sp_done_depth,

  // slot access through the crossbar
  output logic                    hr_valid,
  output logic [ADDR_BITS-1:0]    hr_addr,
  input  logic [WORD_BITS-1:0]    hr_data,
  output logic                    hw_valid,
  output logic [ADDR_BITS-1:0]    hw_addr,
  output logic [WORD_BITS-1:0]    hw_data,
  output logic [3:0]              hw_mask,

  // history bus
  output logic [HS_ADDR_BITS-1:0] hs_addr,
  output logic                    hs_ce_n,
  output logic                    hs_we_n,
  output logic                    hs_oe_n,
  output logic [HS_DATA_BITS-1:0] hs_data_out,
  output logic                    hs_data_oe,
  input  logic [HS_DATA_BITS-1:0] hs_data_in
);

  localparam int IMAGE_WORDS = HISTORY_BYTES / 2;
  localparam int SLOT_WORDS  = HISTORY_BYTES / 4;
  localparam int FIFO_DEPTH  = 4;

  typedef enum logic [2:0] {
    IDLE,
    SPILL,
    FILL,
    CLEAR,
    FINISH
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------------------

  logic        accept;
  logic        fill_after;
  logic [7:0]  old_context;
  logic [7:0]  new_context;
  logic [15:0] count_word;
  logic        count_full;

  logic running;

  // no command is taken while the engine is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign accept   = sp_valid && sp_ready;
  assign sp_ready = (state == IDLE) && running;

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_after  <= sp_fill;
      old_context <= sp_old_context;
      new_context <= sp_new_context;
      // A full history marks only image byte 0 (8'h80), because image byte 1
      // is still in reach of an offset of 2,047.
      count_full <= (sp_old_depth >= 12'd2047);
      count_word <= {4'd0, sp_old_depth};
    end
  end

  // ---------------------------------------------------------------------------
  // Slot reads for a spill
  // ---------------------------------------------------------------------------

  logic [9:0]                 read_count;
  logic [9:0]                 read_limit;
  logic [2:0]                 reserved;
  logic [2:0]                 return_pipe;
  logic                       read_issue;
  logic                       fifo_pop;

  assign read_issue = (state == SPILL) && (read_count != read_limit) && (reserved != 3'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hr_valid    <= 1'b0;
      return_pipe <= '0;
      reserved    <= '0;
      read_count  <= '0;
      read_limit  <= '0;
    end else begin
      hr_valid    <= read_issue;
      return_pipe <= {return_pipe[1:0], hr_valid};
      if (accept) begin
        reserved   <= '0;
        read_count <= '0;
        // an unaligned start needs its first word again at the end
        read_limit <= 10'(SLOT_WORDS) + {9'd0, sp_old_position[1:0] != 2'd0};
      end else begin
        reserved <= reserved + {2'd0, read_issue} - {2'd0, fifo_pop};
        if (read_issue) begin
          read_count <= read_count + 10'd1;
        end
      end
    end
  end

  logic [ADDR_BITS-1:0] read_addr;

  always_ff @(posedge clk) begin
    if (accept) begin
      read_addr <= sp_old_position[10:2];
    end else if (read_issue) begin
      read_addr <= read_addr + 9'd1;
    end
    if (read_issue) begin
      hr_addr <= read_addr;
    end
  end

  // returned words in slot order
  logic [FIFO_DEPTH-1:0][WORD_BITS-1:0] fifo;
  logic [1:0]                           fifo_head;
  logic [2:0]                           fifo_count;
  logic [1:0]                           fifo_tail;
  logic                                 fifo_push;
  logic [WORD_BITS-1:0]                 word_first;
  logic [WORD_BITS-1:0]                 word_second;
  logic [7:0]                           second_byte;

  assign fifo_push   = return_pipe[2];
  assign fifo_tail   = fifo_head + fifo_count[1:0];
  assign word_first  = fifo[fifo_head];
  assign word_second = fifo[fifo_head + 2'd1];
  assign second_byte = word_second[7:0];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_tail] <= hr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_count <= '0;
    end else if (accept) begin
      fifo_head  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte pairs of the image
  // ---------------------------------------------------------------------------

  logic [1:0]  lane;
  logic        pair_ready;
  logic [15:0] pair;

  // image byte 2w goes out on the high half of the bus word
  always_comb begin
    case (lane)
      2'd0:    pair = {word_first[7:0], word_first[15:8]};
      2'd1:    pair = {word_first[15:8], word_first[23:16]};
      2'd2:    pair = {word_first[23:16], word_first[31:24]};
      default: pair = {word_first[31:24], second_byte};
    endcase
  end

  assign pair_ready = (fifo_count >= 3'd2) || ((fifo_count == 3'd1) && (lane != 2'd3));

  // ---------------------------------------------------------------------------
  // Bus sequencer, one step per bus cycle
  // ---------------------------------------------------------------------------

  logic [10:0] bus_count;
  logic [10:0] capture_count;
  logic [3:0]  fill_pipe;
  logic        bus_write;
  logic        bus_read;
  logic        bus_capture;
  logic        pair_send;
  logic        spill_end;
  logic        fill_end;
  logic [8:0]  clear_count;
  logic [1:0]  finish_count;

  logic                    bus_ce;
  logic                    bus_we;
  logic                    bus_oe;
  logic [HS_ADDR_BITS-1:0] bus_addr;
  logic [HS_DATA_BITS-1:0] bus_wdata;
  logic [HS_DATA_BITS-1:0] bus_rdata;

  assign pair_send   = bus_tick && (state == SPILL) && !bus_count[10] && pair_ready;
  assign spill_end   = bus_tick && (state == SPILL) && bus_count[10];
  assign bus_read    = bus_tick && (state == FILL) && !bus_count[10];
  assign bus_capture = bus_tick && fill_pipe[3];
  assign fill_end    = bus_capture && (capture_count == 11'(IMAGE_WORDS - 1));
  assign bus_write   = pair_send;
  assign fifo_pop    = pair_send && lane[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      bus_ce        <= 1'b0;
      bus_we        <= 1'b0;
      bus_oe        <= 1'b0;
      fill_pipe     <= '0;
      bus_count     <= '0;
      capture_count <= '0;
      clear_count   <= '0;
      finish_count  <= '0;
      lane          <= '0;
      sp_done       <= 1'b0;
      sp_done_depth <= '0;
    end else begin
      sp_done <= 1'b0;

      if (bus_tick) begin
        bus_ce    <= bus_write || bus_read;
        bus_we    <= bus_write;
        // hold hs_oe_n low through the read data cycle after the last read
        bus_oe    <= bus_read || fill_pipe[0];
        fill_pipe <= {fill_pipe[2:0], bus_read};
      end

      if (pair_send || bus_read) begin
        bus_count <= bus_count + 11'd1;
      end
      if (pair_send) begin
        lane <= lane + 2'd2;
      end
      if (bus_capture) begin
        capture_count <= capture_count + 11'd1;
      end
      if (bus_capture && (capture_count == '0)) begin
        if (bus_rdata[15] || (bus_rdata[14:11] != 4'd0)) begin
          sp_done_depth <= 12'(HISTORY_BYTES);
        end else begin
          sp_done_depth <= {1'b0, bus_rdata[10:0]};
        end
      end

      case (state)
        IDLE: begin
          if (accept) begin
            bus_count     <= '0;
            capture_count <= '0;
            clear_count   <= '0;
            lane          <= sp_old_position[1:0];
            if (sp_spill) begin
              state <= SPILL;
            end else if (sp_fill) begin
              state <= FILL;
            end else begin
              state <= CLEAR;
            end
          end
        end

        // the idle bus cycle at the end keeps writes and reads apart
        SPILL: begin
          if (spill_end) begin
            bus_count <= '0;
            if (fill_after) begin
              state <= FILL;
            end else begin
              state <= CLEAR;
            end
          end
        end

        FILL: begin
          if (fill_end) begin
            state <= FINISH;
          end
        end

        CLEAR: begin
          clear_count <= clear_count + 9'd1;
          if (clear_count == 9'(SLOT_WORDS - 1)) begin
            sp_done_depth <= '0;
            state         <= FINISH;
          end
        end

        // let the last slot write land before reporting
        FINISH: begin
          finish_count <= finish_count + 2'd1;
          if (finish_count == 2'd2) begin
            finish_count <= '0;
            sp_done      <= 1'b1;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pair_send) begin
      bus_addr <= {old_context, bus_count[9:0]};
      if ((bus_count == '0) && count_full) begin
        bus_wdata <= {8'h80, pair[7:0]};
      end else if (bus_count == '0) begin
        bus_wdata <= count_word;
      end else begin
        bus_wdata <= pair;
      end
    end else if (bus_read) begin
      bus_addr <= {new_context, bus_count[9:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Slot writes for a fill or clear
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_valid <= 1'b0;
    end else begin
      hw_valid <= bus_capture || (state == CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    if (bus_capture) begin
      hw_addr <= capture_count[9:1];
      if (capture_count[0]) begin
        hw_data <= {bus_rdata[7:0], bus_rdata[15:8], 16'd0};
        hw_mask <= 4'b1100;
      end else begin
        hw_data <= {16'd0, bus_rdata[7:0], bus_rdata[15:8]};
        hw_mask <= 4'b0011;
      end
    end else if (state == CLEAR) begin
      hw_addr <= clear_count;
      hw_data <= '0;
      hw_mask <= 4'b1111;
    end
  end

  // ---------------------------------------------------------------------------
  // History bus registers
  // ---------------------------------------------------------------------------

  logic hs_ce_q;
  logic hs_we_q;
  logic hs_oe_q;

  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      hs_ce_q <= 1'b0;
      hs_we_q <= 1'b0;
      hs_oe_q <= 1'b0;
    end else begin
      hs_ce_q <= bus_ce;
      hs_we_q <= bus_we;
      hs_oe_q <= bus_oe;
    end
  end

  always_ff @(posedge clk_bus) begin
    hs_addr     <= bus_addr;
    hs_data_out <= bus_wdata;
    bus_rdata   <= hs_data_in;
  end

  // scan shifting must never write the external SRAM or fight its outputs
  assign hs_ce_n    = ~hs_ce_q | test_mode;
  assign hs_we_n    = ~hs_we_q | test_mode;
  assign hs_oe_n    = ~hs_oe_q | test_mode;
  assign hs_data_oe = hs_we_q & ~test_mode;

endmodule
