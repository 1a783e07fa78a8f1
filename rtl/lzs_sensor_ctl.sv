// -----------------------------------------------------------------------------
// lzs_sensor_ctl.sv
// Sensor enable, result capture and hand-over
// -----------------------------------------------------------------------------

module lzs_sensor_ctl (
  input  logic       clk_sens,
  input  logic       rst_n,
  input  logic       rst_sens_n,
  input  logic       test_mode,
  input  logic       enable,

  // sensor pins
  output logic       sensor_clk,
  output logic       sensor_en,
  input  logic [9:0] sensor_result,
  input  logic       sensor_done,

  // result, held between toggles
  output logic       result_toggle,
  output logic [9:0] result
);

  // ---------------------------------------------------------------------------
  // Sensor clock, stopped in test mode
  // ---------------------------------------------------------------------------

  lzs_clkgate u_gate (
    .clk         (clk_sens),
    .enable      (~test_mode),
    .test_enable (1'b0),
    .gated_clk   (sensor_clk)
  );

  // ---------------------------------------------------------------------------
  // Enable, launched on the falling edge
  // ---------------------------------------------------------------------------

  // CTRL comes from clk_core, the source of clk_sens, so the enable is a
  // timed path of one core period and needs no synchronizer. Both sensor
  // interfaces use the falling edge, which leaves half a period for the
  // 20 ns enable setup and the 150 ns output delay.
  //
  // The sensor has no reset and may be converting when reset ends, on its
  // own from power-up or on an enable left from before reset. The enable is
  // therefore held low for the first 7 falling edges after reset, longer
  // than the 4-cycle conversion, so that such a conversion ends unheeded.
  //
  // The chip reset clears these registers at once and the domain's
  // synchronized reset holds them until its release. clk_sens runs at
  // 1.8 MHz, so a reset taken only from the synchronizer would leave the
  // enable and the result toggle as they powered up for up to a clk_sens
  // period after the rest of the chip is out of reset.
  logic [2:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(negedge clk_sens or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      sensor_en    <= 1'b0;
    end else if (!rst_sens_n) begin
      settle_count <= '0;
      sensor_en    <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      sensor_en <= enable & settled;
    end
  end

  // ---------------------------------------------------------------------------
  // Result capture, blocked in test mode
  // ---------------------------------------------------------------------------

  logic       done_open;
  logic       done_seen;
  logic [9:0] result_open;

  assign done_open   = sensor_done & ~test_mode;
  assign result_open = sensor_result & {10{~test_mode}};

  // A result is taken once per rising done, and only while CTRL and the
  // enable at the sensor are both high. A done seen during the hold-off or
  // after CTRL is cleared is ignored.
  always_ff @(negedge clk_sens or negedge rst_n) begin
    if (!rst_n) begin
      done_seen     <= 1'b0;
      result_toggle <= 1'b0;
      result        <= '0;
    end else if (!rst_sens_n) begin
      done_seen     <= 1'b0;
      result_toggle <= 1'b0;
      result        <= '0;
    end else begin
      done_seen <= done_open;
      if (done_open && !done_seen && enable && sensor_en) begin
        result_toggle <= ~result_toggle;
        result        <= result_open;
      end
    end
  end

endmodule
