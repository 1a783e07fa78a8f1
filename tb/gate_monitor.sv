// -----------------------------------------------------------------------------
// gate_monitor.sv
// Transfers across the idle clock gates of the core
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module gate_monitor;

  localparam int UNITS   = lzs_pkg::COPY_UNITS;
  localparam int CLIENTS = UNITS + 1;
  localparam int SLOTS   = 8;

  // clock indices
  localparam int CONTROL = 0;
  localparam int WEST    = UNITS + 1;
  localparam int EAST    = UNITS + 2;
  localparam int SPILL   = UNITS + 3;
  localparam int REORDER = UNITS + 4;
  localparam int CLOCKS  = UNITS + 5;

  int unsigned errors  = 0;
  longint      checked = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR gate monitor: %s, at %0.1f ns", text, $realtime);
  endfunction

  function automatic string clock_name(int index);
    if (index == CONTROL) return "control";
    if (index <= UNITS) return $sformatf("copy %0d", index - 1);
    if (index == WEST) return "west";
    if (index == EAST) return "east";
    if (index == SPILL) return "spill";
    return "reorder";
  endfunction

  // ---------------------------------------------------------------------------
  // Edges of the root clock, of each gated clock and of the bus clocks
  // ---------------------------------------------------------------------------

  realtime core_edge_ns    = -1.0;
  realtime bus_edge_ns     = -1.0;
  realtime history_edge_ns = -1.0;
  realtime egress_edge_ns  = -1.0;
  realtime gated_edge_ns [CLOCKS];

  initial for (int index = 0; index < CLOCKS; index++) gated_edge_ns[index] = -1.0;

  always @(posedge sweetgale_tb.dut.u_core.clk_core) core_edge_ns = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.clk_bus) bus_edge_ns = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.u_root.clk_history) history_edge_ns = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.u_root.clk_egress) egress_edge_ns = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.u_root.clk_control) gated_edge_ns[CONTROL] = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.u_root.clk_west) gated_edge_ns[WEST] = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.u_root.clk_east) gated_edge_ns[EAST] = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.u_root.clk_spill) gated_edge_ns[SPILL] = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.u_root.clk_reorder) gated_edge_ns[REORDER] = $realtime;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    always @(posedge sweetgale_tb.dut.u_core.u_root.clk_copy[unit]) gated_edge_ns[1 + unit] = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Transfers, sampled in the second half of each core cycle
  // ---------------------------------------------------------------------------

  // A sample holds what the units present in the cycle that ends on the
  // next root edge. need[k] counts the edges, from that one on, that clock
  // k must pass, and reason[k] names the transfer that asked for them.
  int    need   [CLOCKS];
  string reason [CLOCKS];
  bit    bus_history = 1'b0;
  bit    bus_egress  = 1'b0;
  string bus_reason;

  initial for (int index = 0; index < CLOCKS; index++) need[index] = 0;

  function automatic void require(int clock, int edges, string what);
    if (edges > need[clock]) begin
      need[clock]   = edges;
      reason[clock] = what;
    end
  endfunction

  function automatic bit on(logic value);
    return value === 1'b1;
  endfunction

  // a history client is a copy unit, or the spill engine last
  function automatic int client_clock(int client);
    return client < UNITS ? 1 + client : SPILL;
  endfunction

  function automatic int slot_clock(int slot);
    return slot < SLOTS / 2 ? WEST : EAST;
  endfunction

  // A history read returns within 5 core cycles, so its client, the
  // crossbar request side and the read path are clocked for 5 edges. A slot
  // takes a read in 2 edges (SRAM and capture) and a write in 2 (register
  // and SRAM). Ingress buffer data arrive 3 cycles after the grant.
  task automatic sample_core();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (on(sweetgale_tb.dut.u_core.disp_valid[unit]) && on(sweetgale_tb.dut.u_core.disp_ready[unit])) begin
        require(CONTROL, 1, $sformatf("dispatch to copy unit %0d", unit));
        require(1 + unit, 1, "dispatch");
      end
      if (on(sweetgale_tb.dut.u_core.done_valid[unit])) begin
        require(CONTROL, 1, $sformatf("done pulse of copy unit %0d", unit));
        require(1 + unit, 1, "done pulse");
      end
      if (on(sweetgale_tb.dut.u_core.ib_grant[unit])) begin
        require(CONTROL, 4, $sformatf("ingress buffer grant to copy unit %0d", unit));
        require(1 + unit, 4, "ingress buffer grant");
      end
      if (on(sweetgale_tb.dut.u_core.rb_valid[unit]) && on(sweetgale_tb.dut.u_core.rb_ready[unit])) begin
        require(REORDER, 1, $sformatf("byte of copy unit %0d", unit));
        require(1 + unit, 1, "byte to the reorder buffer");
      end
    end
    for (int client = 0; client < CLIENTS; client++) begin
      if (on(sweetgale_tb.dut.u_core.hr_valid[client])) begin
        require(CONTROL, 5, $sformatf("history read of client %0d", client));
        require(client_clock(client), 5, "history read");
      end
      if (on(sweetgale_tb.dut.u_core.hw_valid[client])) require(client_clock(client), 1, "history write");
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (on(sweetgale_tb.dut.u_core.slot_a_read[slot])) require(slot_clock(slot), 2, $sformatf("read of slot %0d", slot));
      if (on(sweetgale_tb.dut.u_core.u_xbar.write_next[slot])) require(slot_clock(slot), 2, $sformatf("write of slot %0d", slot));
    end
    if (on(sweetgale_tb.dut.u_core.sp_valid) && on(sweetgale_tb.dut.u_core.sp_ready)) begin
      require(CONTROL, 1, "spill/fill request");
      require(SPILL, 1, "spill/fill request");
    end
    if (on(sweetgale_tb.dut.u_core.sp_done)) begin
      require(CONTROL, 1, "spill/fill done pulse");
      require(SPILL, 1, "spill/fill done pulse");
    end
    if (on(sweetgale_tb.dut.u_core.fo_valid)) begin
      require(CONTROL, 1, "frame open pulse");
      require(REORDER, 1, "frame open pulse");
    end
    if (on(sweetgale_tb.dut.u_core.fb_valid)) begin
      require(CONTROL, 1, "frame done pulse");
      require(REORDER, 1, "frame done pulse");
    end
    if (on(sweetgale_tb.dut.u_core.delivered)) begin
      require(CONTROL, 1, "delivered pulse");
      require(REORDER, 1, "delivered pulse");
    end

    // Bus side: a beat into egress or a byte taken at the pins needs the
    // egress clock at that bus edge, and a bus cycle the history clock.
    if (on(sweetgale_tb.dut.u_core.bus_tick) && on(sweetgale_tb.dut.u_core.eo_valid) && on(sweetgale_tb.dut.u_core.eo_ready)) begin
      require(REORDER, 1, "beat into egress");
      bus_egress = 1'b1;
      bus_reason = "beat into egress";
    end
    if (on(sweetgale_tb.dut.u_core.eg_valid) && on(sweetgale_tb.dut.u_core.eg_ready)) begin
      bus_egress = 1'b1;
      bus_reason = "byte taken at the egress pins";
    end
    if (sweetgale_tb.dut.u_core.hs_ce_n === 1'b0) bus_history = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Wake sources of the control gate
  // ---------------------------------------------------------------------------

  // A wake source is a level, so it may be seen while the control clock is
  // stopped, but the control clock must pass one of the next two edges.
  int    wake_deadline = 0;
  string wake_reason;

  function automatic string wake_source();
    if (on(sweetgale_tb.dut.u_core.ev_valid)) return "event FIFO not empty";
    if (on(sweetgale_tb.dut.u_core.ig_active)) return "frame open at ingress";
    if (on(sweetgale_tb.dut.u_core.u_regs.request)) return "SPI request";
    if (on(sweetgale_tb.dut.u_core.u_regs.sensor_event)) return "sensor result";
    if (sweetgale_tb.dut.u_core.rst_engine_n === 1'b0 || on(sweetgale_tb.dut.u_core.ig_soft) || on(sweetgale_tb.dut.u_core.core_soft)
        || on(sweetgale_tb.dut.u_core.eg_soft) || on(sweetgale_tb.dut.u_core.ig_in_reset) || on(sweetgale_tb.dut.u_core.egress_in_reset))
      return "domain reset";
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Enables of the root gates
  // ---------------------------------------------------------------------------

  // Sampled in the low phase of clk_core, in which the gate latches are open,
  // so each sample decides the next edge of its gated clock.
  bit [CLOCKS-1:0] enabled         = '0;
  bit              history_enabled = 1'b0;
  bit              egress_enabled  = 1'b0;
  bit              enables_seen    = 1'b0;

  task automatic sample_enables();
    enabled[CONTROL] = on(sweetgale_tb.dut.u_core.u_root.control_enable);
    enabled[REORDER] = on(sweetgale_tb.dut.u_core.u_root.control_enable);
    enabled[WEST]    = on(sweetgale_tb.dut.u_core.u_root.west_enable);
    enabled[EAST]    = on(sweetgale_tb.dut.u_core.u_root.east_enable);
    enabled[SPILL]   = on(sweetgale_tb.dut.u_core.u_root.spill_enable);
    for (int unit = 0; unit < UNITS; unit++) enabled[1 + unit] = on(sweetgale_tb.dut.u_core.u_root.copy_enable[unit]);
    history_enabled = on(sweetgale_tb.dut.u_core.u_root.history_enable);
    egress_enabled  = on(sweetgale_tb.dut.u_core.u_root.control_enable);
    enables_seen    = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Check at every root edge
  // ---------------------------------------------------------------------------

  bit active = 1'b0;

  function automatic string edge_fault(bit enable);
    if (enable) return "stopped at an edge with its enable at 1";
    return "ran at an edge with its enable at 0";
  endfunction

  initial begin
    string source;
    forever begin
      @(negedge sweetgale_tb.clk_core);
      #1;
      active = sweetgale_tb.rst_n === 1'b1 && sweetgale_tb.test_mode === 1'b0 && sweetgale_tb.monitor_on;
      if (!active) begin
        for (int index = 0; index < CLOCKS; index++) need[index] = 0;
        bus_history   = 1'b0;
        bus_egress    = 1'b0;
        wake_deadline = 0;
        enables_seen  = 1'b0;
        continue;
      end

      // A gated clock passes exactly the edges that its enable allows. An
      // extra edge costs only power, so no transfer check would see it.
      if (enables_seen) begin
        for (int index = 0; index < CLOCKS; index++) begin
          if ((gated_edge_ns[index] == core_edge_ns) != enabled[index])
            fail($sformatf("%s clock %s", clock_name(index), edge_fault(enabled[index])));
        end
        if (bus_edge_ns == core_edge_ns) begin
          if ((history_edge_ns == bus_edge_ns) != history_enabled)
            fail($sformatf("history clock %s", edge_fault(history_enabled)));
          if ((egress_edge_ns == bus_edge_ns) != egress_enabled)
            fail($sformatf("egress clock %s", edge_fault(egress_enabled)));
        end
      end
      sample_enables();

      // the edge that ended this cycle against what the cycles before asked
      for (int index = 0; index < CLOCKS; index++) begin
        if (need[index] > 0) begin
          checked++;
          if (gated_edge_ns[index] != core_edge_ns)
            fail($sformatf("%s clock stopped at an edge that a %s needs", clock_name(index), reason[index]));
          need[index]--;
        end
      end
      if (bus_edge_ns == core_edge_ns) begin
        if (bus_history && history_edge_ns != bus_edge_ns) fail("history clock stopped at the end of a bus cycle");
        if (bus_egress && egress_edge_ns != bus_edge_ns) fail($sformatf("egress clock stopped at the edge of a %s", bus_reason));
        bus_history = 1'b0;
      end
      bus_egress = 1'b0;
      if (wake_deadline > 0) begin
        if (gated_edge_ns[CONTROL] == core_edge_ns) begin
          wake_deadline = 0;
        end else begin
          wake_deadline--;
          if (wake_deadline == 0) fail($sformatf("control clock stopped for 2 edges after the wake source %s", wake_reason));
        end
      end

      // what this cycle presents
      sample_core();
      source = wake_source();
      if (source != "" && wake_deadline == 0) begin
        wake_deadline = 2;
        wake_reason   = source;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress write side
  // ---------------------------------------------------------------------------

  // The pins are taken by always-on ig_clk registers, so the gated clock
  // is needed where a word is written into the ingress buffer.
  realtime ig_edge_ns       = -1.0;
  realtime ig_gated_edge_ns = -1.0;

  always @(posedge sweetgale_tb.ig_clk) ig_edge_ns = $realtime;
  always @(posedge sweetgale_tb.dut.u_core.u_root.ig_clk_gated) ig_gated_edge_ns = $realtime;

  initial begin
    bit writing;
    forever begin
      @(negedge sweetgale_tb.ig_clk);
      #1;
      writing = on(sweetgale_tb.dut.u_core.ib_write) && active;
      @(posedge sweetgale_tb.ig_clk);
      #0.1;
      if (writing) begin
        checked++;
        if (ig_gated_edge_ns != ig_edge_ns) fail("ingress clock stopped at the edge of an ingress buffer write");
      end
    end
  end

endmodule
