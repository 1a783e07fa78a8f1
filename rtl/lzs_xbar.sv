// -----------------------------------------------------------------------------
// lzs_xbar.sv
// History slot crossbar between clients and slots
// -----------------------------------------------------------------------------

module lzs_xbar
  import lzs_pkg::*;
(
  input  logic                              clk,
  input  logic                              clk_west,
  input  logic                              clk_east,
  input  logic                              rst_n,

  // bindings
  input  logic [CLIENTS-1:0]                bind_valid,
  input  logic [CLIENTS-1:0][SLOT_BITS-1:0] bind_slot,

  // client history reads
  input  logic [CLIENTS-1:0]                hr_valid,
  input  logic [CLIENTS-1:0][ADDR_BITS-1:0] hr_addr,
  output logic [CLIENTS-1:0][WORD_BITS-1:0] hr_data,

  // client history writes
  input  logic [CLIENTS-1:0]                hw_valid,
  input  logic [CLIENTS-1:0][ADDR_BITS-1:0] hw_addr,
  input  logic [CLIENTS-1:0][WORD_BITS-1:0] hw_data,
  input  logic [CLIENTS-1:0][3:0]           hw_mask,

  // slot SRAM port A, read
  output logic [SLOTS-1:0]                  slot_a_read,
  output logic [SLOTS-1:0][ADDR_BITS-1:0]   slot_a_addr,
  input  logic [SLOTS-1:0][WORD_BITS-1:0]   slot_a_rdata,

  // slot SRAM port B, write
  output logic [SLOTS-1:0]                  slot_b_write,
  output logic [SLOTS-1:0][ADDR_BITS-1:0]   slot_b_addr,
  output logic [SLOTS-1:0][WORD_BITS-1:0]   slot_b_wdata,
  output logic [SLOTS-1:0][3:0]             slot_b_mask
);

  // ---------------------------------------------------------------------------
  // Binding registers
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][CLIENTS-1:0]   owner;
  logic [CLIENTS-1:0][SLOT_BITS-1:0] client_slot;
  logic                              bind_change;

  // with no client bound the next table equals the held one
  assign bind_change = (bind_valid != '0) | (owner != '0) | (bind_slot != client_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner       <= '0;
      client_slot <= '0;
    end else if (bind_change) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [CLIENTS-1:0] row;
        for (int client = 0; client < CLIENTS; client++) begin
          row[client] = bind_valid[client] && (int'(bind_slot[client]) == slot);
        end
        owner[slot] <= row;
      end
      client_slot <= bind_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Request muxes
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]                write_next;
  logic [SLOTS-1:0][ADDR_BITS-1:0] write_addr_next;
  logic [SLOTS-1:0][WORD_BITS-1:0] write_data_next;
  logic [SLOTS-1:0][3:0]           write_mask_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [CLIENTS-1:0] row;
      row                   = owner[slot];
      slot_a_read[slot]     = 1'b0;
      slot_a_addr[slot]     = '0;
      write_next[slot]      = 1'b0;
      write_addr_next[slot] = '0;
      write_data_next[slot] = '0;
      write_mask_next[slot] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        slot_a_read[slot]     = slot_a_read[slot] | (row[client] & hr_valid[client]);
        slot_a_addr[slot]     = slot_a_addr[slot] | (hr_addr[client] & {ADDR_BITS{row[client]}});
        write_next[slot]      = write_next[slot] | (row[client] & hw_valid[client]);
        write_addr_next[slot] = write_addr_next[slot] | (hw_addr[client] & {ADDR_BITS{row[client]}});
        write_data_next[slot] = write_data_next[slot] | (hw_data[client] & {WORD_BITS{row[client]}});
        write_mask_next[slot] = write_mask_next[slot] | (hw_mask[client] & {4{row[client]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot-side registers
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][WORD_BITS-1:0] slot_read_word;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 slot_clock;
    logic                 read_d1;
    logic [WORD_BITS-1:0] read_word;
    logic                 write_q;
    logic [ADDR_BITS-1:0] write_addr_q;
    logic [WORD_BITS-1:0] write_data_q;
    logic [3:0]           write_mask_q;

    if (slot < SLOTS / 2) begin : g_west
      assign slot_clock = clk_west;
    end else begin : g_east
      assign slot_clock = clk_east;
    end

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_d1 <= 1'b0;
        write_q <= 1'b0;
      end else begin
        read_d1 <= slot_a_read[slot];
        write_q <= write_next[slot];
      end
    end

    always_ff @(posedge slot_clock) begin
      if (read_d1) begin
        read_word <= slot_a_rdata[slot];
      end
      if (write_next[slot]) begin
        write_addr_q <= write_addr_next[slot];
        write_data_q <= write_data_next[slot];
        write_mask_q <= write_mask_next[slot];
      end
    end

    assign slot_read_word[slot] = read_word;
    assign slot_b_write[slot]   = write_q;
    assign slot_b_addr[slot]    = write_addr_q;
    assign slot_b_wdata[slot]   = write_data_q;
    assign slot_b_mask[slot]    = write_mask_q;
  end

  // ---------------------------------------------------------------------------
  // Client read muxes
  // ---------------------------------------------------------------------------

  logic [CLIENTS-1:0]                read_d1;
  logic [CLIENTS-1:0]                read_d2;
  logic [CLIENTS-1:0][SLOT_BITS-1:0] read_slot_d1;
  logic [CLIENTS-1:0][SLOT_BITS-1:0] read_slot_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= '0;
      read_d2 <= '0;
    end else if ((hr_valid != '0) || (read_d1 != '0) || (read_d2 != '0)) begin
      read_d1 <= hr_valid;
      read_d2 <= read_d1;
    end
  end

  // Slot numbers load for every client on any read, so that the stage has
  // one clock gate. A client's stale entry is never selected, because its
  // read_d1 or read_d2 bit is low.
  always_ff @(posedge clk) begin
    if (hr_valid != '0) begin
      read_slot_d1 <= client_slot;
    end
    if (read_d1 != '0) begin
      read_slot_d2 <= read_slot_d1;
    end
    for (int client = 0; client < CLIENTS; client++) begin
      if (read_d2[client]) begin
        hr_data[client] <= slot_read_word[read_slot_d2[client]];
      end
    end
  end

endmodule
