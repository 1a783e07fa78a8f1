# -----------------------------------------------------------------------------
# sweetgale_shift.sdc
# Chip constraints, scan shift mode
# -----------------------------------------------------------------------------

# ---- Mode -------------------------------------------------------------------

# Shift mode holds test_mode and scan_en high: the clock muxes pass
# clk_core, every flop takes its scan input, and the sensor's clock is held.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# rst_n is held high through scan shift. Test mode bypasses the reset
# synchronizers, so a timed rst_n would make every reset flop a port
# register of clk_core, including the root-clocked divider; its assertion
# and release are timed in func mode.
set_case_analysis 1 [get_ports rst_n]

# ---- Clocks -----------------------------------------------------------------

# Every clock shifts at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name ig_clk   -period 40.0 [get_ports ig_clk]
create_clock -name spi_sck  -period 40.0 [get_ports spi_sck]
# the chip select clocks the SPI arming register in this mode too
create_clock -name spi_cs   -period 40.0 [get_ports spi_cs_n]

set bus_gate  u_core.u_clkrst.u_gate_bus.u_cell
set bus_pin   [get_pins u_core.u_clkrst.u_mux_bus.u_cell/X]
set sens_root [get_pins u_core.u_clkrst.u_mux_sens.u_cell/X]

# In test mode the bus clock gate is held open and each clock mux passes
# clk_core. Combinational clocks on their outputs keep the functional names
# and are the forwarded clocks' master.
create_generated_clock -name clk_bus -source [get_ports clk_core] -combinational \
  [get_pins $bus_gate/GCLK]
# the forwarded clocks' mux passes clk_core in test mode
create_generated_clock -name clk_bus_pin -source [get_ports clk_core] -combinational $bus_pin
# the sensor's mux passes clk_core in test mode
create_generated_clock -name clk_sens -source [get_ports clk_core] -combinational $sens_root

create_generated_clock -name hs_clk -source $bus_pin -master_clock clk_bus_pin -divide_by 1 [get_ports hs_clk]
create_generated_clock -name eg_clk -source $bus_pin -master_clock clk_bus_pin -divide_by 1 [get_ports eg_clk]

# Once the tree is built every clock is propagated, the generated ones too,
# as sign-off times them. The func constraints get this from the port
# budgets' clock measurement. On ideal clocks the flow repaired shift hold
# against a forwarded clock without its latency, and the delay cells on
# eg_ready then cost func 1.7 ns of setup.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# the analog pads' views are alike at every corner, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_cells {u_pad_sens_aout u_pad_sens_avdd u_pad_sens_avss}]
set_timing_derate -late  1.10 -cell_delay [get_cells {u_pad_sens_aout u_pad_sens_avdd u_pad_sens_avss}]

# ---- Scan flops --------------------------------------------------------------

# With scan_en high every scan flop takes SCD, and its D setup and hold arcs
# have no scan enable condition either. Left on, they timed the functional
# paths between clock domains at the shift clocks, and shift hold repair put
# about 6 ns of delay cells on the event FIFO's crossing into the scheduler,
# which then missed its func budget by 2.1 ns. Capture through D is timed in
# func mode, and shift mode times the chains alone.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdfrbp*]

# ---- Board: drive and load --------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports -filter "direction == input"]
set_load 9.5 [all_outputs]

# The SRAM's read data budget already holds its drive of the 9.5 pF bus, so
# hs_data is given the edge it arrives with rather than a driver into that
# load, which would count the load twice.
set_input_transition 2.0 [get_ports {hs_data[*]}]

# ---- Ports ------------------------------------------------------------------

# Every port gets 10 ns of the 40 ns shift cycle at the tester, against the
# clock of its interface at that clock's pin. The scan chains enter on
# ig_data and leave on eg_data; all clocks share one edge in this mode, so
# chains on ig_clk and spi_sck are timed against the ingress and egress
# clocks like the rest.
proc shift_budget {clock inputs outputs} {
  if {[llength $inputs] > 0} {
    set_input_delay  -clock $clock -max 10.0 $inputs
    set_input_delay  -clock $clock -min  0.0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay -clock $clock -max 10.0 $outputs
    set_output_delay -clock $clock -min  0.0 $outputs
  }
}

shift_budget hs_clk   [get_ports {hs_data[*]}] [get_ports {hs_addr[*] hs_ce_n hs_we_n hs_oe_n hs_data[*]}]
shift_budget eg_clk   [get_ports eg_ready] [get_ports {eg_data[*] eg_valid eg_sof eg_eof}]
shift_budget ig_clk   [get_ports {ig_data[*] ig_valid ig_sof ig_eof}] [get_ports ig_ready]
shift_budget spi_sck  [get_ports {spi_mosi}] [get_ports spi_miso]
shift_budget clk_core {} [get_ports irq]
