// -----------------------------------------------------------------------------
// scan_flush_tb.sv
// Scan shift of every chain through the chip netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  // ---------------------------------------------------------------------------
  // Chip
  // ---------------------------------------------------------------------------

  logic        clk_core  = 1'b0;
  logic        ig_clk    = 1'b0;
  logic        spi_sck   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [7:0]  ig_data   = 8'h00;
  logic        spi_cs_n  = 1'b1;

  wire         irq;
  wire         ig_ready;
  wire         eg_clk;
  wire  [7:0]  eg_data;
  wire         eg_valid;
  wire         eg_sof;
  wire         eg_eof;
  wire         hs_clk;
  wire  [17:0] hs_addr;
  tri1  [15:0] hs_data;
  wire         hs_ce_n;
  wire         hs_we_n;
  wire         hs_oe_n;
  wire         spi_miso;
  wire         sens_aout;
  wire         sens_avdd;
  wire         sens_avss;

  sweetgale dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq),
    .ig_clk    (ig_clk),
    .ig_data   (ig_data),
    .ig_valid  (1'b0),
    .ig_sof    (1'b0),
    .ig_eof    (1'b0),
    .ig_ready  (ig_ready),
    .eg_clk    (eg_clk),
    .eg_data   (eg_data),
    .eg_valid  (eg_valid),
    .eg_sof    (eg_sof),
    .eg_eof    (eg_eof),
    .eg_ready  (1'b0),
    .hs_clk    (hs_clk),
    .hs_addr   (hs_addr),
    .hs_data   (hs_data),
    .hs_ce_n   (hs_ce_n),
    .hs_we_n   (hs_we_n),
    .hs_oe_n   (hs_oe_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .sens_aout (sens_aout),
    .sens_avdd (sens_avdd),
    .sens_avss (sens_avss)
  );

  // ---------------------------------------------------------------------------
  // Shift clocks
  // ---------------------------------------------------------------------------

  // All three clocks shift at 40 ns in phase, since no chain crosses
  // between them.
  always #20 clk_core = ~clk_core;
  always #20 ig_clk   = ~ig_clk;
  always #20 spi_sck  = ~spi_sck;

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  // Each stimulus word holds one bit for each chain, ig_data[k] for chain k.
  // It is applied 10 ns after a rising edge, as the tester would, and
  // eg_data is recorded 1 ns ahead of the next one, so a chain of n
  // rising-edge flops returns word c in record c + n.
  logic [7:0] stimulus [0:65535];
  int         cycles;
  int         response;
  string      stimulus_file;
  string      response_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN TB ERROR: +cycles, +stimulus and +response are required");
      $finish;
    end
    if (cycles > 65536) begin
      $display("SCAN TB ERROR: %0d cycles exceed the stimulus memory", cycles);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN TB ERROR: cannot write %s", response_file);
      $finish;
    end

    // reset in test mode, released at a falling edge
    #100;
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(negedge clk_core);

    // flush
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #10;
      ig_data = stimulus[cycle];
      #29;
      $fdisplay(response, "%b", eg_data);
    end
    $fclose(response);
    $display("SCAN TB DONE %0d cycles", cycles);
    $finish;
  end

endmodule
