// -----------------------------------------------------------------------------
// handoff_bad_ports.v
// Chip netlist header with changed ports
// -----------------------------------------------------------------------------

module sweetgale (clk_core,
    eg_clk,
    eg_eof,
    eg_ready,
    eg_sof,
    eg_valid,
    hs_ce_n,
    hs_clk,
    hs_oe_n,
    hs_we_n,
    ig_clk,
    ig_eof,
    ig_ready,
    ig_sof,
    ig_valid,
    irq_n,
    rst_n,
    scan_en,
    sens_aout,
    sens_avdd,
    sens_avss,
    spi_cs_n,
    spi_miso,
    spi_mosi,
    spi_sck,
    test_mode,
    eg_data,
    hs_addr,
    hs_data,
    ig_data);
 input clk_core;
 output eg_clk;
 output eg_eof;
 input eg_ready;
 output eg_sof;
 output eg_valid;
 output hs_ce_n;
 output hs_clk;
 output hs_oe_n;
 output hs_we_n;
 input ig_clk;
 input ig_eof;
 output ig_ready;
 input ig_sof;
 input ig_valid;
 output irq_n;
 input rst_n;
 input scan_en;
 inout sens_aout;
 inout sens_avdd;
 inout sens_avss;
 input spi_cs_n;
 output spi_miso;
 input spi_mosi;
 input spi_sck;
 input test_mode;
 output [7:0] eg_data;
 output [17:0] hs_addr;
 inout [14:0] hs_data;
 input [7:0] ig_data;

endmodule
