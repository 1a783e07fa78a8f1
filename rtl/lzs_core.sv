// -----------------------------------------------------------------------------
// lzs_core.sv
// Decompressor core: units, memories, sensor and clock gates
// -----------------------------------------------------------------------------

module lzs_core
  import lzs_pkg::*;
(
  // chip control
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,
  output logic                    irq,

  // ingress
  input  logic                    ig_clk,
  input  logic [7:0]              ig_data,
  input  logic                    ig_valid,
  input  logic                    ig_sof,
  input  logic                    ig_eof,
  output logic                    ig_ready,

  // egress
  output logic                    eg_clk,
  output logic [7:0]              eg_data,
  output logic                    eg_valid,
  output logic                    eg_sof,
  output logic                    eg_eof,
  input  logic                    eg_ready,

  // history bus
  output logic                    hs_clk,
  output logic [HS_ADDR_BITS-1:0] hs_addr,
  output logic                    hs_ce_n,
  output logic                    hs_we_n,
  output logic                    hs_oe_n,
  output logic [HS_DATA_BITS-1:0] hs_data_out,
  output logic                    hs_data_oe,
  input  logic [HS_DATA_BITS-1:0] hs_data_in,

  // SPI
  input  logic                    spi_sck,
  input  logic                    spi_cs_n,
  input  logic                    spi_mosi,
  output logic                    spi_miso,

  // sensor observe output
  inout  wire                     sens_aout
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_bus;
  logic clk_bus_pin;
  logic clk_sens;
  logic bus_tick;
  logic rst_core_n;
  logic rst_engine_n;
  logic rst_bus_n;
  logic rst_egress_n;
  logic rst_ig_n;
  logic rst_sens_n;
  logic ig_hold;
  logic core_in_reset;
  logic egress_in_reset;
  logic ig_soft;
  logic core_soft;
  logic eg_soft;

  lzs_clkrst u_clkrst (
    .clk_core        (clk_core),
    .ig_clk          (ig_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ig_soft         (ig_soft),
    .core_soft       (core_soft),
    .eg_soft         (eg_soft),
    .clk_bus         (clk_bus),
    .clk_bus_pin     (clk_bus_pin),
    .clk_sens        (clk_sens),
    .bus_tick        (bus_tick),
    .rst_core_n      (rst_core_n),
    .rst_engine_n    (rst_engine_n),
    .rst_bus_n       (rst_bus_n),
    .rst_egress_n    (rst_egress_n),
    .rst_ig_n        (rst_ig_n),
    .rst_sens_n      (rst_sens_n),
    .ig_hold         (ig_hold),
    .core_in_reset   (core_in_reset),
    .egress_in_reset (egress_in_reset)
  );

  // forwarded bus clocks
  assign hs_clk = clk_bus_pin;
  assign eg_clk = clk_bus_pin;

  // ---------------------------------------------------------------------------
  // Gating unit
  // ---------------------------------------------------------------------------

  logic                  clk_control;
  logic [COPY_UNITS-1:0] clk_copy;
  logic                  clk_west;
  logic                  clk_east;
  logic                  clk_spill;
  logic                  clk_reorder;
  logic                  clk_history;
  logic                  clk_egress;
  logic                  ig_clk_gated;
  logic [COPY_UNITS-1:0] copy_request;
  logic                  west_request;
  logic                  east_request;
  logic                  spill_request;
  logic                  ig_enable;
  logic [COPY_UNITS-1:0] disp_ready;
  logic                  spi_request;
  logic                  sensor_waiting;
  logic                  sched_idle;
  logic                  release_idle;
  logic                  reorder_idle;
  logic                  egress_idle;
  logic                  ev_valid;
  logic                  ig_in_reset;
  logic                  ig_active;
  logic                  idle;
  logic                  soft_reset;

  assign soft_reset = ig_soft | core_soft | eg_soft;

  lzs_root u_root (
    .clk_core        (clk_core),
    .clk_bus         (clk_bus),
    .ig_clk          (ig_clk),
    .rst_engine_n    (rst_engine_n),
    .rst_bus_n       (rst_bus_n),
    .scan_en         (scan_en),
    .event_waiting   (ev_valid),
    .ig_active       (ig_active),
    .spi_request     (spi_request),
    .sensor_waiting  (sensor_waiting),
    .soft_reset      (soft_reset),
    .core_in_reset   (core_in_reset),
    .ig_in_reset     (ig_in_reset),
    .egress_in_reset (egress_in_reset),
    .sched_idle      (sched_idle),
    .release_idle    (release_idle),
    .reorder_idle    (reorder_idle),
    .egress_idle     (egress_idle),
    .copy_request    (copy_request),
    .disp_ready      (disp_ready),
    .west_request    (west_request),
    .east_request    (east_request),
    .spill_request   (spill_request),
    .ig_enable       (ig_enable),
    .clk_control     (clk_control),
    .clk_copy        (clk_copy),
    .clk_west        (clk_west),
    .clk_east        (clk_east),
    .clk_spill       (clk_spill),
    .clk_reorder     (clk_reorder),
    .clk_history     (clk_history),
    .clk_egress      (clk_egress),
    .ig_clk_gated    (ig_clk_gated),
    .idle            (idle)
  );

  // ---------------------------------------------------------------------------
  // Ingress port and buffer
  // ---------------------------------------------------------------------------

  logic                 ev_ready;
  logic                 ev_end;
  logic [7:0]           ev_context;
  logic [7:0]           ev_flags;
  logic [ADDR_BITS-1:0] ev_word;
  logic [1:0]           ev_byte;
  logic                 ev_length_error;
  logic [9:0]           rel_word;
  logic [3:0]           rel_frames;

  logic                 ib_write;
  logic [ADDR_BITS-1:0] ib_write_addr;
  logic [WORD_BITS-1:0] ib_write_data;
  logic [3:0]           ib_write_mask;
  logic                 ib_read;
  logic [ADDR_BITS-1:0] ib_read_addr;
  logic [WORD_BITS-1:0] ib_read_data;

  lzs_ingress u_ingress (
    .ig_clk          (ig_clk),
    .ig_clk_gated    (ig_clk_gated),
    .rst_ig_n        (rst_ig_n),
    .ig_hold         (ig_hold),
    .gate_enable     (ig_enable),
    .ig_data         (ig_data),
    .ig_valid        (ig_valid),
    .ig_sof          (ig_sof),
    .ig_eof          (ig_eof),
    .ig_ready        (ig_ready),
    .buf_write       (ib_write),
    .buf_addr        (ib_write_addr),
    .buf_wdata       (ib_write_data),
    .buf_mask        (ib_write_mask),
    .clk_core        (clk_core),
    .clk_control     (clk_control),
    .rst_core_n      (rst_engine_n),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_end          (ev_end),
    .ev_context      (ev_context),
    .ev_flags        (ev_flags),
    .ev_word         (ev_word),
    .ev_byte         (ev_byte),
    .ev_length_error (ev_length_error),
    .rel_word        (rel_word),
    .rel_frames      (rel_frames),
    .in_reset        (ig_in_reset),
    .frame_active    (ig_active),
    .release_idle    (release_idle)
  );

  logic [WORD_BITS-1:0] ib_port_a_unused;

  lzs_sram_2p u_ingress_buffer (
    .a_clk   (ig_clk_gated),
    .a_read  (1'b0),
    .a_write (ib_write),
    .a_addr  (ib_write_addr),
    .a_wdata (ib_write_data),
    .a_mask  (ib_write_mask),
    .a_rdata (ib_port_a_unused),
    .b_clk   (clk_control),
    .b_read  (ib_read),
    .b_write (1'b0),
    .b_addr  (ib_read_addr),
    .b_wdata ('0),
    .b_mask  ('0),
    .b_rdata (ib_read_data)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  logic [COPY_UNITS-1:0]                disp_valid;
  logic [COPY_UNITS-1:0][8:0]           disp_word;
  logic [COPY_UNITS-1:0][1:0]           disp_byte;
  logic [COPY_UNITS-1:0][10:0]          disp_length;
  logic [COPY_UNITS-1:0][10:0]          disp_position;
  logic [COPY_UNITS-1:0][11:0]          disp_depth;
  logic [COPY_UNITS-1:0]                disp_reset;
  logic [COPY_UNITS-1:0]                done_valid;
  logic [COPY_UNITS-1:0]                done_error;
  logic [COPY_UNITS-1:0][10:0]          done_position;
  logic [COPY_UNITS-1:0][11:0]          done_depth;
  logic [CLIENTS-1:0]                   bind_valid;
  logic [CLIENTS-1:0][SLOT_BITS-1:0]    bind_slot;
  logic                                 sp_valid;
  logic                                 sp_ready;
  logic                                 sp_spill;
  logic [7:0]                           sp_old_context;
  logic [10:0]                          sp_old_position;
  logic [11:0]                          sp_old_depth;
  logic                                 sp_fill;
  logic [7:0]                           sp_new_context;
  logic                                 sp_done;
  logic [11:0]                          sp_done_depth;
  logic                                 fo_valid;
  logic [SEQ_BITS-1:0]                  fo_seq;
  logic [7:0]                           fo_context;
  logic                                 fb_valid;
  logic [UNIT_BITS-1:0]                 fb_unit;
  logic [SEQ_BITS-1:0]                  fb_seq;
  logic                                 fb_length_error;
  logic                                 delivered;
  logic                                 count_frame_in;
  logic                                 count_miss;

  logic [SLOT_BITS-1:0]                 sp_slot_unused;
  logic                                 decode_error_unused;
  logic                                 length_error_unused;

  // The scheduler's slot number for the spill engine reaches it through the
  // crossbar binding, and its error pulses are not used because the
  // interrupts follow the status byte on egress.
  lzs_sched u_sched (
    .clk                (clk_control),
    .rst_n              (rst_engine_n),
    .rst_map_n          (rst_core_n),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
    .ev_end             (ev_end),
    .ev_context         (ev_context),
    .ev_flags           (ev_flags),
    .ev_word            (ev_word),
    .ev_byte            (ev_byte),
    .ev_length_error    (ev_length_error),
    .rel_word           (rel_word),
    .rel_frames         (rel_frames),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_word          (disp_word),
    .disp_byte          (disp_byte),
    .disp_length        (disp_length),
    .disp_position      (disp_position),
    .disp_depth         (disp_depth),
    .disp_reset         (disp_reset),
    .done_valid         (done_valid),
    .done_error         (done_error),
    .done_position      (done_position),
    .done_depth         (done_depth),
    .bind_valid         (bind_valid),
    .bind_slot          (bind_slot),
    .sp_valid           (sp_valid),
    .sp_ready           (sp_ready),
    .sp_slot            (sp_slot_unused),
    .sp_spill           (sp_spill),
    .sp_old_context     (sp_old_context),
    .sp_old_position    (sp_old_position),
    .sp_old_depth       (sp_old_depth),
    .sp_fill            (sp_fill),
    .sp_new_context     (sp_new_context),
    .sp_done            (sp_done),
    .sp_done_depth      (sp_done_depth),
    .fo_valid           (fo_valid),
    .fo_seq             (fo_seq),
    .fo_context         (fo_context),
    .fb_valid           (fb_valid),
    .fb_unit            (fb_unit),
    .fb_seq             (fb_seq),
    .fb_length_error    (fb_length_error),
    .delivered          (delivered),
    .count_frame_in     (count_frame_in),
    .count_miss         (count_miss),
    .count_decode_error (decode_error_unused),
    .count_length_error (length_error_unused),
    .idle               (sched_idle),
    .gate_unit          (copy_request),
    .gate_spill         (spill_request),
    .gate_west          (west_request),
    .gate_east          (east_request)
  );

  // ---------------------------------------------------------------------------
  // Ingress buffer read arbiter
  // ---------------------------------------------------------------------------

  logic [COPY_UNITS-1:0]                ib_req;
  logic [COPY_UNITS-1:0][ADDR_BITS-1:0] ib_addr;
  logic [COPY_UNITS-1:0]                ib_grant;
  logic [COPY_UNITS-1:0][WORD_BITS-1:0] ib_data;

  lzs_ibread u_ibread (
    .clk       (clk_control),
    .rst_n     (rst_engine_n),
    .ib_req    (ib_req),
    .ib_addr   (ib_addr),
    .ib_grant  (ib_grant),
    .ib_data   (ib_data),
    .mem_read  (ib_read),
    .mem_addr  (ib_read_addr),
    .mem_rdata (ib_read_data)
  );

  // ---------------------------------------------------------------------------
  // Copy units
  // ---------------------------------------------------------------------------

  logic [CLIENTS-1:0]                hr_valid;
  logic [CLIENTS-1:0][ADDR_BITS-1:0] hr_addr;
  logic [CLIENTS-1:0][WORD_BITS-1:0] hr_data;
  logic [CLIENTS-1:0]                hw_valid;
  logic [CLIENTS-1:0][ADDR_BITS-1:0] hw_addr;
  logic [CLIENTS-1:0][WORD_BITS-1:0] hw_data;
  logic [CLIENTS-1:0][3:0]           hw_mask;
  logic [COPY_UNITS-1:0]             rb_valid;
  logic [COPY_UNITS-1:0]             rb_ready;
  logic [COPY_UNITS-1:0][7:0]        rb_data;
  logic [COPY_UNITS-1:0]             rb_last;
  logic [COPY_UNITS-1:0]             rb_error;
  logic [COPY_UNITS-1:0]             copy_scan_out;

  // Each copy unit's own chain heads scan chain "unit"; the flow stitches
  // the rest of the core behind it.
  for (genvar unit = 0; unit < COPY_UNITS; unit++) begin : g_copy
    lzs_copy u_copy (
      .clk           (clk_copy[unit]),
      .rst_n         (rst_engine_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[unit]),
      .scan_out      (copy_scan_out[unit]),
      .disp_valid    (disp_valid[unit]),
      .disp_ready    (disp_ready[unit]),
      .disp_word     (disp_word[unit]),
      .disp_byte     (disp_byte[unit]),
      .disp_length   (disp_length[unit]),
      .disp_position (disp_position[unit]),
      .disp_depth    (disp_depth[unit]),
      .disp_reset    (disp_reset[unit]),
      .ib_req        (ib_req[unit]),
      .ib_addr       (ib_addr[unit]),
      .ib_grant      (ib_grant[unit]),
      .ib_data       (ib_data[unit]),
      .hr_valid      (hr_valid[unit]),
      .hr_addr       (hr_addr[unit]),
      .hr_data       (hr_data[unit]),
      .hw_valid      (hw_valid[unit]),
      .hw_addr       (hw_addr[unit]),
      .hw_data       (hw_data[unit]),
      .hw_mask       (hw_mask[unit]),
      .rb_valid      (rb_valid[unit]),
      .rb_ready      (rb_ready[unit]),
      .rb_data       (rb_data[unit]),
      .rb_last       (rb_last[unit]),
      .rb_error      (rb_error[unit]),
      .done_valid    (done_valid[unit]),
      .done_error    (done_error[unit]),
      .done_position (done_position[unit]),
      .done_depth    (done_depth[unit])
    );
  end

  assign scan_out = {{(8 - COPY_UNITS){1'b0}}, copy_scan_out};

  // ---------------------------------------------------------------------------
  // Spill and fill engine
  // ---------------------------------------------------------------------------

  lzs_spill u_spill (
    .clk             (clk_spill),
    .clk_bus         (clk_history),
    .rst_n           (rst_engine_n),
    .rst_bus_n       (rst_bus_n),
    .bus_tick        (bus_tick),
    .test_mode       (test_mode),
    .sp_valid        (sp_valid),
    .sp_ready        (sp_ready),
    .sp_spill        (sp_spill),
    .sp_old_context  (sp_old_context),
    .sp_old_position (sp_old_position),
    .sp_old_depth    (sp_old_depth),
    .sp_fill         (sp_fill),
    .sp_new_context  (sp_new_context),
    .sp_done         (sp_done),
    .sp_done_depth   (sp_done_depth),
    .hr_valid        (hr_valid[COPY_UNITS]),
    .hr_addr         (hr_addr[COPY_UNITS]),
    .hr_data         (hr_data[COPY_UNITS]),
    .hw_valid        (hw_valid[COPY_UNITS]),
    .hw_addr         (hw_addr[COPY_UNITS]),
    .hw_data         (hw_data[COPY_UNITS]),
    .hw_mask         (hw_mask[COPY_UNITS]),
    .hs_addr         (hs_addr),
    .hs_ce_n         (hs_ce_n),
    .hs_we_n         (hs_we_n),
    .hs_oe_n         (hs_oe_n),
    .hs_data_out     (hs_data_out),
    .hs_data_oe      (hs_data_oe),
    .hs_data_in      (hs_data_in)
  );

  // ---------------------------------------------------------------------------
  // Slot crossbar and history slots
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]                  slot_a_read;
  logic [SLOTS-1:0][ADDR_BITS-1:0]   slot_a_addr;
  logic [SLOTS-1:0][WORD_BITS-1:0]   slot_a_rdata;
  logic [SLOTS-1:0]                  slot_b_write;
  logic [SLOTS-1:0][ADDR_BITS-1:0]   slot_b_addr;
  logic [SLOTS-1:0][WORD_BITS-1:0]   slot_b_wdata;
  logic [SLOTS-1:0][3:0]             slot_b_mask;

  lzs_xbar u_xbar (
    .clk          (clk_control),
    .clk_west     (clk_west),
    .clk_east     (clk_east),
    .rst_n        (rst_engine_n),
    .bind_valid   (bind_valid),
    .bind_slot    (bind_slot),
    .hr_valid     (hr_valid),
    .hr_addr      (hr_addr),
    .hr_data      (hr_data),
    .hw_valid     (hw_valid),
    .hw_addr      (hw_addr),
    .hw_data      (hw_data),
    .hw_mask      (hw_mask),
    .slot_a_read  (slot_a_read),
    .slot_a_addr  (slot_a_addr),
    .slot_a_rdata (slot_a_rdata),
    .slot_b_write (slot_b_write),
    .slot_b_addr  (slot_b_addr),
    .slot_b_wdata (slot_b_wdata),
    .slot_b_mask  (slot_b_mask)
  );

  // slots 0 to 3 form the west column, 4 to 7 the east column
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 clk_slot;
    logic [WORD_BITS-1:0] port_b_unused;

    assign clk_slot = (slot < SLOTS / 2) ? clk_west : clk_east;

    lzs_sram_2p u_sram (
      .a_clk   (clk_slot),
      .a_read  (slot_a_read[slot]),
      .a_write (1'b0),
      .a_addr  (slot_a_addr[slot]),
      .a_wdata ('0),
      .a_mask  ('0),
      .a_rdata (slot_a_rdata[slot]),
      .b_clk   (clk_slot),
      .b_read  (1'b0),
      .b_write (slot_b_write[slot]),
      .b_addr  (slot_b_addr[slot]),
      .b_wdata (slot_b_wdata[slot]),
      .b_mask  (slot_b_mask[slot]),
      .b_rdata (port_b_unused)
    );
  end

  // ---------------------------------------------------------------------------
  // Reorder buffer and egress port
  // ---------------------------------------------------------------------------

  logic       eo_valid;
  logic       eo_ready;
  logic [7:0] eo_data;
  logic       eo_sof;
  logic       eo_eof;

  lzs_reorder u_reorder (
    .clk             (clk_reorder),
    .rst_n           (rst_engine_n),
    .bus_tick        (bus_tick),
    .eg_reset        (egress_in_reset),
    .fo_valid        (fo_valid),
    .fo_seq          (fo_seq),
    .fo_context      (fo_context),
    .fb_valid        (fb_valid),
    .fb_unit         (fb_unit),
    .fb_seq          (fb_seq),
    .fb_length_error (fb_length_error),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_data         (rb_data),
    .rb_last         (rb_last),
    .rb_error        (rb_error),
    .eo_valid        (eo_valid),
    .eo_ready        (eo_ready),
    .eg_valid        (eg_valid),
    .eg_sof          (eg_sof),
    .eo_data         (eo_data),
    .eo_sof          (eo_sof),
    .eo_eof          (eo_eof),
    .delivered       (delivered),
    .idle            (reorder_idle)
  );

  lzs_egress u_egress (
    .clk      (clk_egress),
    .rst_n    (rst_egress_n),
    .eo_valid (eo_valid),
    .eo_ready (eo_ready),
    .eo_data  (eo_data),
    .eo_sof   (eo_sof),
    .eo_eof   (eo_eof),
    .eg_data  (eg_data),
    .eg_valid (eg_valid),
    .eg_sof   (eg_sof),
    .eg_eof   (eg_eof),
    .eg_ready (eg_ready),
    .idle     (egress_idle)
  );

  // ---------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic [15:0] rd_data;
  logic        sensor_enable;
  logic        sensor_toggle;
  logic [9:0]  sensor_result;
  logic        count_frame_out;
  logic        count_error_frame;
  logic        decode_error;
  logic        length_error;

  lzs_spi u_spi (
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rd_data    (rd_data)
  );

  // Frames are counted as their status byte passes into the egress port,
  // where the status bits also raise the interrupts.
  logic status_sent;

  assign status_sent = bus_tick & eo_valid & eo_ready & eo_eof;

  always_ff @(posedge clk_control or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      count_frame_out   <= 1'b0;
      count_error_frame <= 1'b0;
      decode_error      <= 1'b0;
      length_error      <= 1'b0;
    end else begin
      count_frame_out   <= status_sent;
      count_error_frame <= status_sent & (eo_data != 8'd0);
      decode_error      <= status_sent & eo_data[0];
      length_error      <= status_sent & eo_data[1];
    end
  end

  lzs_regs u_regs (
    .clk               (clk_control),
    .clk_root          (clk_core),
    .rst_n             (rst_core_n),
    .rst_engine_n      (rst_engine_n),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .rd_data           (rd_data),
    .request           (spi_request),
    .ig_soft           (ig_soft),
    .core_soft         (core_soft),
    .eg_soft           (eg_soft),
    .sensor_enable     (sensor_enable),
    .ig_in_reset       (ig_in_reset),
    .core_in_reset     (core_in_reset),
    .eg_in_reset       (egress_in_reset),
    .idle              (idle),
    .count_frame_in    (count_frame_in),
    .count_frame_out   (count_frame_out),
    .count_miss        (count_miss),
    .count_error_frame (count_error_frame),
    .decode_error      (decode_error),
    .length_error      (length_error),
    .sensor_toggle     (sensor_toggle),
    .sensor_result     (sensor_result),
    .sensor_event      (sensor_waiting),
    .irq               (irq)
  );

  // ---------------------------------------------------------------------------
  // Sensor
  // ---------------------------------------------------------------------------

  logic       sensor_clk;
  logic       sensor_en;
  logic [9:0] sensor_pins;
  logic       sensor_done;

  lzs_sensor_ctl u_sensor_ctl (
    .clk_sens      (clk_sens),
    .rst_n         (rst_n),
    .rst_sens_n    (rst_sens_n),
    .test_mode     (test_mode),
    .enable        (sensor_enable),
    .sensor_clk    (sensor_clk),
    .sensor_en     (sensor_en),
    .sensor_result (sensor_pins),
    .sensor_done   (sensor_done),
    .result_toggle (sensor_toggle),
    .result        (sensor_result)
  );

  lzs_sensor u_sensor (
    .clk    (sensor_clk),
    .en     (sensor_en),
    .result (sensor_pins),
    .done   (sensor_done),
    .aout   (sens_aout)
  );

endmodule
