// -----------------------------------------------------------------------------
// lzs_regs.sv
// Register file, counters and interrupt
// -----------------------------------------------------------------------------

module lzs_regs (
  input  logic        clk,
  input  logic        clk_root,
  input  logic        rst_n,
  input  logic        rst_engine_n,

  // SPI request, held between toggles
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic [15:0] rd_data,
  output logic        request,

  // control
  output logic        ig_soft,
  output logic        core_soft,
  output logic        eg_soft,
  output logic        sensor_enable,

  // status
  input  logic        ig_in_reset,
  input  logic        core_in_reset,
  input  logic        eg_in_reset,
  input  logic        idle,

  // event pulses
  input  logic        count_frame_in,
  input  logic        count_frame_out,
  input  logic        count_miss,
  input  logic        count_error_frame,
  input  logic        decode_error,
  input  logic        length_error,

  // sensor result, held between toggles
  input  logic        sensor_toggle,
  input  logic [9:0]  sensor_result,
  output logic        sensor_event,

  output logic        irq
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_FRAMES_IN  = 7'h05;
  localparam logic [6:0] ADDR_FRAMES_OUT = 7'h06;
  localparam logic [6:0] ADDR_MISSES     = 7'h07;
  localparam logic [6:0] ADDR_ERRORS     = 7'h08;
  localparam logic [6:0] ADDR_SENSOR     = 7'h09;
  localparam logic [6:0] ADDR_SCRATCH    = 7'h0A;

  localparam logic [15:0] CHIP_ID = 16'h5300 | 16'(lzs_pkg::COPY_UNITS);

  // ---------------------------------------------------------------------------
  // Request detection
  // ---------------------------------------------------------------------------

  logic toggle_sync;
  logic toggle_seen;
  logic write_strobe;
  logic read_strobe;

  // Both synchronizers run on the free root clock, so that a request or a
  // result that arrives while the gated clock is stopped is seen and wakes
  // it. The seen registers are on the gated clock.
  lzs_sync u_sync_request (
    .clk   (clk_root),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  // the held request fields are stable for many core cycles around the toggle
  assign request      = toggle_sync ^ toggle_seen;
  assign write_strobe = request & req_write;
  assign read_strobe  = request & ~req_write;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic [3:0]  ctrl;
  logic [15:0] scratch;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;

  assign irq_set = {sensor_event, length_error, decode_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl       <= '0;
      scratch    <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      if (write_strobe && (req_addr == ADDR_CTRL)) begin
        ctrl <= req_wdata[3:0];
      end
      if (write_strobe && (req_addr == ADDR_SCRATCH)) begin
        scratch <= req_wdata;
      end
      if (write_strobe && (req_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= req_wdata[2:0];
      end

      // a new event wins over a clear in the same cycle
      if (write_strobe && (req_addr == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~req_wdata[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  assign ig_soft       = ctrl[0];
  assign core_soft     = ctrl[1];
  assign eg_soft       = ctrl[2];
  assign sensor_enable = ctrl[3];

  // ---------------------------------------------------------------------------
  // Counters, cleared by a core reset
  // ---------------------------------------------------------------------------

  logic [15:0] frames_in;
  logic [15:0] frames_out;
  logic [15:0] misses;
  logic [15:0] errors;

  always_ff @(posedge clk or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      frames_in  <= '0;
      frames_out <= '0;
      misses     <= '0;
      errors     <= '0;
    end else begin
      if (count_frame_in) begin
        frames_in <= frames_in + 1'b1;
      end
      if (count_frame_out) begin
        frames_out <= frames_out + 1'b1;
      end
      if (count_miss) begin
        misses <= misses + 1'b1;
      end
      if (count_error_frame) begin
        errors <= errors + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sensor result
  // ---------------------------------------------------------------------------

  logic       sensor_sync;
  logic       sensor_seen;
  logic       sensor_valid;
  logic [9:0] sensor_value;

  lzs_sync u_sync_sensor (
    .clk   (clk_root),
    .rst_n (rst_n),
    .d     (sensor_toggle),
    .q     (sensor_sync)
  );

  assign sensor_event = sensor_sync ^ sensor_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sensor_seen  <= 1'b0;
      sensor_valid <= 1'b0;
      sensor_value <= '0;
    end else begin
      sensor_seen <= sensor_sync;
      if (sensor_event) begin
        sensor_valid <= 1'b1;
        sensor_value <= sensor_result;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, held for the SPI transmitter
  // ---------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (req_addr)
      ADDR_ID:         read_value = CHIP_ID;
      ADDR_CTRL:       read_value = {12'd0, ctrl};
      ADDR_STATUS:     read_value = {12'd0, idle, eg_in_reset, core_in_reset, ig_in_reset};
      ADDR_IRQ_STATUS: read_value = {13'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {13'd0, irq_enable};
      ADDR_FRAMES_IN:  read_value = frames_in;
      ADDR_FRAMES_OUT: read_value = frames_out;
      ADDR_MISSES:     read_value = misses;
      ADDR_ERRORS:     read_value = errors;
      ADDR_SENSOR:     read_value = {sensor_valid, 5'd0, sensor_value};
      ADDR_SCRATCH:    read_value = scratch;
      default:         read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_strobe) begin
      rd_data <= read_value;
    end
  end

endmodule
