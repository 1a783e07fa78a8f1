// -----------------------------------------------------------------------------
// lzs_root.sv
// Root clock gates, wake logic and STATUS idle flag
// -----------------------------------------------------------------------------

module lzs_root
  import lzs_pkg::*;
(
  // root clocks and resets
  input  logic                  clk_core,
  input  logic                  clk_bus,
  input  logic                  ig_clk,
  input  logic                  rst_engine_n,
  input  logic                  rst_bus_n,
  input  logic                  scan_en,

  // wake sources
  input  logic                  event_waiting,
  input  logic                  ig_active,
  input  logic                  spi_request,
  input  logic                  sensor_waiting,
  input  logic                  soft_reset,
  input  logic                  core_in_reset,
  input  logic                  ig_in_reset,
  input  logic                  egress_in_reset,

  // registered idle flags of the gated units
  input  logic                  sched_idle,
  input  logic                  release_idle,
  input  logic                  reorder_idle,
  input  logic                  egress_idle,

  // gate requests
  input  logic [COPY_UNITS-1:0] copy_request,
  input  logic [COPY_UNITS-1:0] disp_ready,
  input  logic                  west_request,
  input  logic                  east_request,
  input  logic                  spill_request,
  input  logic                  ig_enable,

  // gated clocks
  output logic                  clk_control,
  output logic [COPY_UNITS-1:0] clk_copy,
  output logic                  clk_west,
  output logic                  clk_east,
  output logic                  clk_spill,
  output logic                  clk_reorder,
  output logic                  clk_history,
  output logic                  clk_egress,
  output logic                  ig_clk_gated,

  output logic                  idle
);

  localparam logic [4:0] HOLDOFF = 5'd16;

  // ---------------------------------------------------------------------------
  // Copy, slot and spill enables
  // ---------------------------------------------------------------------------

  logic [COPY_UNITS-1:0] copy_enable;
  logic                  west_enable;
  logic                  east_enable;
  logic                  spill_enable;

  // A copy unit raises disp_ready only on a clock edge after reset, and the
  // scheduler opens its gate only for a dispatch, which waits for
  // disp_ready, so the gate also stays open while disp_ready is low. Every
  // enable also takes its reset value on the first root edge, so a unit that
  // starts from random state with its reset already low is clocked through
  // that reset.
  always_ff @(posedge clk_core or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      copy_enable  <= '1;
      west_enable  <= 1'b1;
      east_enable  <= 1'b1;
      spill_enable <= 1'b1;
    end else begin
      copy_enable  <= copy_request | ~disp_ready;
      west_enable  <= west_request;
      east_enable  <= east_request;
      spill_enable <= spill_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Control, reorder and egress enable
  // ---------------------------------------------------------------------------

  logic       wake;
  logic       busy;
  logic       work;
  logic [4:0] holdoff;
  logic [4:0] holdoff_next;
  logic       control_enable;

  assign wake = event_waiting
              | ig_active
              | spi_request
              | sensor_waiting
              | soft_reset
              | core_in_reset
              | ig_in_reset
              | egress_in_reset;

  assign busy = ~sched_idle | ~release_idle | ~reorder_idle | ~egress_idle;
  assign work = (copy_enable != '0) | west_enable | east_enable | spill_enable;

  // The hold-off counts down by arithmetic rather than behind an enable, so
  // that synthesis puts no clock gate of its own on the root clock.
  assign holdoff_next = (wake | busy | work) ? HOLDOFF : holdoff - 5'(holdoff != '0);

  always_ff @(posedge clk_core or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      holdoff        <= HOLDOFF;
      control_enable <= 1'b1;
    end else begin
      holdoff        <= holdoff_next;
      control_enable <= wake | busy | work | (holdoff != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // STATUS idle flag
  // ---------------------------------------------------------------------------

  // A STATUS read is itself a wake source, so the flag leaves out the SPI
  // and sensor sources, or a read that wakes the chip would find it cleared.
  always_ff @(posedge clk_core or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~event_waiting & ~ig_active & ~busy;
    end
  end

  // ---------------------------------------------------------------------------
  // History bus enable
  // ---------------------------------------------------------------------------

  logic       history_enable;
  logic [4:0] history_holdoff;
  logic [4:0] history_holdoff_next;

  // The gate opens from the spill enable, which rises a core cycle before
  // the engine accepts a job, so the first bus word of a fill reaches the
  // pins in either bus phase. The engine's busy flag would come a bus cycle
  // too late. The spill enable is a clk_core register read on any core
  // edge, a single-cycle path of one core period.
  assign history_holdoff_next = spill_enable ? HOLDOFF : history_holdoff - 5'(history_holdoff != '0);

  always_ff @(posedge clk_bus or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      history_holdoff <= HOLDOFF;
      history_enable  <= 1'b1;
    end else begin
      history_holdoff <= history_holdoff_next;
      history_enable  <= spill_enable | (history_holdoff != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Root gates
  // ---------------------------------------------------------------------------

  lzs_clkgate u_gate_control (
    .clk         (clk_core),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  lzs_clkgate u_gate_copy [COPY_UNITS-1:0] (
    .clk         (clk_core),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  lzs_clkgate u_gate_west (
    .clk         (clk_core),
    .enable      (west_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_west)
  );

  lzs_clkgate u_gate_east (
    .clk         (clk_core),
    .enable      (east_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_east)
  );

  lzs_clkgate u_gate_spill (
    .clk         (clk_core),
    .enable      (spill_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_spill)
  );

  lzs_clkgate u_gate_reorder (
    .clk         (clk_core),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_reorder)
  );

  lzs_clkgate u_gate_history (
    .clk         (clk_bus),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_history)
  );

  // The egress enable is a clk_core register that may change on any core
  // edge. The latch is closed while clk_bus is high, so it is a
  // single-cycle path of one core period.
  lzs_clkgate u_gate_egress (
    .clk         (clk_bus),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_egress)
  );

  lzs_clkgate u_gate_ingress (
    .clk         (ig_clk),
    .enable      (ig_enable),
    .test_enable (scan_en),
    .gated_clk   (ig_clk_gated)
  );

endmodule
