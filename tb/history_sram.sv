// -----------------------------------------------------------------------------
// history_sram.sv
// External synchronous SRAM on the history bus
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module history_sram (
  input  wire        sample_clk,
  input  wire        hs_clk,
  input  wire [17:0] hs_addr,
  input  wire        hs_ce_n,
  input  wire        hs_we_n,
  input  wire        hs_oe_n,
  inout  wire [15:0] hs_data,
  input  wire        quiet,
  input  wire        checking,
  input  wire        bursts,
  input  wire        forget
);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [15:0] memory  [0:262143];
  bit          written [0:262143];

  // ---------------------------------------------------------------------------
  // Pins as they stand before each hs_clk edge
  // ---------------------------------------------------------------------------

  // The chip launches on the clock edge that it also forwards as hs_clk, so
  // every pin is taken at the sample clock's falling edge, half a core cycle
  // before, to keep zero-delay races at the hs_clk edge away.
  logic [17:0] addr_seen = 18'h0;
  logic        ce_seen   = 1'b0;
  logic        we_seen   = 1'b0;
  logic        oe_seen   = 1'b0;
  logic [15:0] data_seen = 16'h0;

  always @(negedge sample_clk) begin
    addr_seen = hs_addr;
    ce_seen   = !hs_ce_n;
    we_seen   = !hs_we_n;
    oe_seen   = !hs_oe_n;
    data_seen = hs_data;
  end

  // ---------------------------------------------------------------------------
  // Bus cycles
  // ---------------------------------------------------------------------------

  logic [15:0] drive_value = 16'h0;
  logic        drive_on    = 1'b0;
  bit          last_write  = 1'b0;
  bit          last_read   = 1'b0;
  bit          last_oe     = 1'b0;
  logic [17:0] last_addr   = 18'h0;
  int unsigned reads       = 0;
  int unsigned writes      = 0;
  int unsigned fills       = 0;
  int unsigned spills      = 0;
  int unsigned errors      = 0;

  // context of each spill and fill, in bus order
  logic [7:0]  spilled [0:8191];
  logic [7:0]  filled  [0:8191];

  assign hs_data = drive_on ? drive_value : 16'hzzzz;

  initial begin
    for (int index = 0; index < 262144; index++) written[index] = 1'b0;
  end

  // The chip never reads an image that it has not written since rst_n.
  always @(posedge forget) begin
    for (int index = 0; index < 262144; index++) written[index] = 1'b0;
  end

  function automatic void complain(string text);
    errors++;
    $display("ERROR history bus: %s, at %0.1f ns", text, $realtime);
  endfunction

  always @(posedge hs_clk) begin
    bit          read_now;
    bit          write_now;
    logic [15:0] value;
    read_now  = ce_seen && !we_seen;
    write_now = ce_seen && we_seen;
    value     = memory[addr_seen];
    if (quiet && (ce_seen || we_seen || oe_seen))
      complain($sformatf("ce_n %b we_n %b oe_n %b while they must stay high", !ce_seen, !we_seen, !oe_seen));
    if (write_now) begin
      memory[addr_seen]  = data_seen;
      written[addr_seen] = 1'b1;
      writes++;
      if (!last_write && spills < 8192) begin
        spilled[spills] = addr_seen[17:10];
        spills++;
      end
    end
    if (read_now) begin
      reads++;
      if (addr_seen[9:0] == 10'd0 && fills < 8192) filled[fills] = addr_seen[17:10];
      if (addr_seen[9:0] == 10'd0) fills++;
    end

    // cycle rules
    if (checking) begin
      if (read_now && last_write) complain("read right after a write, without an idle cycle");
      if (write_now && last_oe) complain("write right after a cycle with hs_oe_n low");
      if (write_now && oe_seen) complain("write with hs_oe_n low");
      if (read_now && !oe_seen) complain("read with hs_oe_n high");
      if (!ce_seen && we_seen) complain("hs_we_n low without hs_ce_n");
      if (read_now && !written[addr_seen])
        complain($sformatf("read of context %0d word %0d, not written since rst_n", addr_seen[17:10], addr_seen[9:0]));
    end

    // spills and fills: words 0 to 1,023 of one context, one per cycle
    if (checking && bursts) begin
      if ((write_now && !last_write || read_now && !last_read) && addr_seen[9:0] != 10'd0)
        complain($sformatf("burst starts at word %0d", addr_seen[9:0]));
      if ((write_now && last_write || read_now && last_read) && addr_seen != last_addr + 18'd1
          && !(last_addr[9:0] == 10'd1023 && addr_seen[9:0] == 10'd0))
        complain($sformatf("word %05h follows %05h in a burst", addr_seen, last_addr));
      if ((last_write && !write_now || last_read && !read_now) && last_addr[9:0] != 10'd1023)
        complain($sformatf("burst ends at word %0d", last_addr[9:0]));

      // the word of a read is driven only in a cycle with hs_oe_n low
      if (last_read && !oe_seen)
        complain($sformatf("hs_oe_n high in the cycle after the read of %05h, so its word is not driven", last_addr));
    end
    last_write = write_now;
    last_read  = read_now;
    last_oe    = oe_seen;
    last_addr  = addr_seen;

    // Read data from 4 ns after this edge until 4 ns after the next one, and
    // only while hs_oe_n is low, as the output enable of the part. A cycle
    // that follows no read drives unknown data. The delay is skipped when
    // hs_data stays undriven, to keep idle and write cycles cheap to simulate.
    if (drive_on || !hs_oe_n) begin
      #4;
      drive_value = read_now ? value : 16'hxxxx;
      drive_on    = !hs_oe_n;
    end
  end

endmodule
