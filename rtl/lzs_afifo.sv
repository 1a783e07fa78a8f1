// -----------------------------------------------------------------------------
// lzs_afifo.sv
// Asynchronous FIFO with Gray-coded pointers
// -----------------------------------------------------------------------------

module lzs_afifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 2
) (
  // write side
  input  logic             w_clk,
  input  logic             w_rst_n,
  input  logic             w_valid,
  output logic             w_ready,
  input  logic [WIDTH-1:0] w_data,

  // read side, and the clock of its write pointer synchronizer
  input  logic             r_clk,
  input  logic             r_sync_clk,
  input  logic             r_rst_n,
  output logic             r_valid,
  input  logic             r_ready,
  output logic [WIDTH-1:0] r_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic [ADDR_BITS:0] w_binary;
  logic [ADDR_BITS:0] w_gray;
  logic [ADDR_BITS:0] w_binary_next;
  logic [ADDR_BITS:0] r_gray_at_w;
  logic               w_push;

  // read side
  logic [ADDR_BITS:0] r_binary;
  logic [ADDR_BITS:0] r_gray;
  logic [ADDR_BITS:0] r_binary_next;
  logic [ADDR_BITS:0] w_gray_at_r;
  logic               r_pop;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign w_push        = w_valid & w_ready;
  assign w_binary_next = w_binary + (ADDR_BITS + 1)'(w_push);

  // full when the pointers differ only in the two top bits of the Gray code
  assign w_ready = (w_gray != {~r_gray_at_w[ADDR_BITS -: 2], r_gray_at_w[ADDR_BITS-2:0]});

  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      w_binary <= '0;
      w_gray   <= '0;
    end else begin
      w_binary <= w_binary_next;
      w_gray   <= w_binary_next ^ (w_binary_next >> 1);
    end
  end

  always_ff @(posedge w_clk) begin
    if (w_push) begin
      storage[w_binary[ADDR_BITS-1:0]] <= w_data;
    end
  end

  lzs_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_read_pointer (
    .clk   (w_clk),
    .rst_n (w_rst_n),
    .d     (r_gray),
    .q     (r_gray_at_w)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  assign r_valid       = (r_gray != w_gray_at_r);
  assign r_pop         = r_valid & r_ready;
  assign r_binary_next = r_binary + (ADDR_BITS + 1)'(r_pop);
  assign r_data        = storage[r_binary[ADDR_BITS-1:0]];

  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      r_binary <= '0;
      r_gray   <= '0;
    end else begin
      r_binary <= r_binary_next;
      r_gray   <= r_binary_next ^ (r_binary_next >> 1);
    end
  end

  // The synchronizer has a clock of its own, so that a read side behind a
  // closed clock gate still sees the FIFO fill and can be woken by it.
  lzs_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_write_pointer (
    .clk   (r_sync_clk),
    .rst_n (r_rst_n),
    .d     (w_gray),
    .q     (w_gray_at_r)
  );

endmodule
