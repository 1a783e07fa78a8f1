// -----------------------------------------------------------------------------
// lzs_sensor.v
// Simulation model of the temperature and supply sensor
// -----------------------------------------------------------------------------

module lzs_sensor #(
  parameter [9:0] FIRST_RESULT = 10'h155,
  parameter       LATENCY      = 4
) (
  input  wire       clk,
  input  wire       en,
  output reg  [9:0] result,
  output reg        done,
  inout  wire       aout
);

  // The supplies avdd and avss are power pins of the abstract and have no
  // port here. Each conversion starts on a rising clk with en high and ends LATENCY
  // clocks later with a one-clock done pulse. Results count up from
  // FIRST_RESULT, so a testbench can predict every value.
  reg       busy;
  reg [3:0] cycles;
  reg [9:0] next_result;

  initial begin
    busy        = 1'b0;
    cycles      = 4'd0;
    done        = 1'b0;
    result      = 10'd0;
    next_result = FIRST_RESULT;
  end

  // A simulation that starts its flops at random can raise clk in its first
  // time step. That is the start of simulation, not a clock edge, so no
  // conversion starts on it.
  always @(posedge clk) begin
    done <= 1'b0;
    if ($time == 0) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (cycles == LATENCY[3:0] - 4'd1) begin
        busy        <= 1'b0;
        done        <= 1'b1;
        result      <= next_result;
        next_result <= next_result + 10'd1;
      end else begin
        cycles <= cycles + 4'd1;
      end
    end else if (en) begin
      busy   <= 1'b1;
      cycles <= 4'd0;
    end
  end

endmodule
