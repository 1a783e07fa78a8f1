// -----------------------------------------------------------------------------
// lzs_egress.sv
// Egress byte port with skid buffer
// -----------------------------------------------------------------------------

module lzs_egress (
  input  logic       clk,
  input  logic       rst_n,

  // stream from the reorder buffer
  input  logic       eo_valid,
  output logic       eo_ready,
  input  logic [7:0] eo_data,
  input  logic       eo_sof,
  input  logic       eo_eof,

  // egress port
  output logic [7:0] eg_data,
  output logic       eg_valid,
  output logic       eg_sof,
  output logic       eg_eof,
  input  logic       eg_ready,

  output logic       idle
);

  logic       put;
  logic       vacate;
  logic       skid_valid;
  logic [9:0] skid_beat;
  logic       out_valid_next;
  logic       skid_valid_next;

  assign put    = eo_valid && eo_ready;
  assign vacate = !eg_valid || eg_ready;

  // eg_ready only selects between held and next values, to keep its input
  // path to one mux level
  always_comb begin
    if (vacate) begin
      out_valid_next  = skid_valid || put;
      skid_valid_next = skid_valid && put;
    end else begin
      out_valid_next  = 1'b1;
      skid_valid_next = skid_valid || put;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_valid   <= 1'b0;
      skid_valid <= 1'b0;
      eo_ready   <= 1'b0;
      idle       <= 1'b1;
    end else begin
      eg_valid   <= out_valid_next;
      skid_valid <= skid_valid_next;
      eo_ready   <= !(out_valid_next && skid_valid_next);
      idle       <= !out_valid_next && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (put) begin
      skid_beat <= {eo_sof, eo_eof, eo_data};
    end
  end

  // output beat, loaded only with a real beat and low in reset, so the frame
  // marks never show the reorder buffer's idle register contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {eg_sof, eg_eof, eg_data} <= '0;
    end else if (vacate && out_valid_next) begin
      if (skid_valid) begin
        {eg_sof, eg_eof, eg_data} <= skid_beat;
      end else begin
        {eg_sof, eg_eof, eg_data} <= {eo_sof, eo_eof, eo_data};
      end
    end
  end

endmodule
