# -----------------------------------------------------------------------------
# sweetgale_func.sdc
# Chip constraints, functional mode
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---- Mode -------------------------------------------------------------------

# Functional mode holds test_mode and scan_en low: the clock muxes pass the
# divided clocks, and the scan muxes and clock gate test enables are idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---- Clock clk_core ---------------------------------------------------------

create_clock -name clk_core -period 8.68 [get_ports clk_core]

# ---- Clocks clk_bus and clk_sens --------------------------------------------

set bus_gate  u_core.u_clkrst.u_gate_bus.u_cell
set bus_pin   [get_pins u_core.u_clkrst.u_mux_bus.u_cell/X]
set sens_root [get_pins u_core.u_clkrst.u_mux_sens.u_cell/X]

# clk_bus is clk_core gated to every second rising edge, so it keeps the
# core clock's high phase and rises with the forwarded clocks.
create_generated_clock -name clk_bus -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins $bus_gate/GCLK]

# clk_sens is the divider's output after its test mux, defined on the mux
# because the tree builder stops on a clock at a register's own output
create_generated_clock -name clk_sens -source [get_ports clk_core] -divide_by 64 $sens_root

# ---- Forwarded clocks hs_clk and eg_clk -------------------------------------

# The bus divider's half-rate square wave, after its test mux, is the master
# of both forwarded clocks; it rises with clk_bus.
create_generated_clock -name clk_bus_pin -source [get_ports clk_core] -divide_by 2 $bus_pin

create_generated_clock -name hs_clk -source $bus_pin -master_clock clk_bus_pin -divide_by 1 [get_ports hs_clk]
create_generated_clock -name eg_clk -source $bus_pin -master_clock clk_bus_pin -divide_by 1 [get_ports eg_clk]

# ---- Asynchronous clocks ----------------------------------------------------

create_clock -name ig_clk  -period 17.36 [get_ports ig_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# A falling spi_cs_n arms the SPI shift logic through a register clocked by
# it, so the chip select is a clock as well. It has no period of its own;
# the bus clock's period stands in, tighter than any transfer.
create_clock -name spi_cs  -period 17.36 [get_ports spi_cs_n]

# ---- All clocks -------------------------------------------------------------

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

# ---- Board: drive and load --------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports -filter "direction == input"]
set_load 9.5 [all_outputs]

# The SRAM's read data budget already holds its drive of the 9.5 pF bus, so
# hs_data is given the edge it arrives with rather than a driver into that
# load, which would count the load twice.
set_input_transition 2.0 [get_ports {hs_data[*]}]

# ---- History bus (hs_clk) ---------------------------------------------------

# Budgets count from hs_clk at its pad, as a forwarded clock's do. Read data
# launched by the SRAM on one hs_clk edge is captured on the next clk_bus
# edge, the default single-cycle relation.
set hs_outputs [get_ports {hs_addr[*] hs_ce_n hs_we_n hs_oe_n hs_data[*]}]
set hs_inputs  [get_ports {hs_data[*]}]
set outside    [at_mean_arrival hs_clk]
set_output_delay {*}$outside -max 7.5 $hs_outputs
set_output_delay {*}$outside -min 0.0 $hs_outputs
set_input_delay  {*}$outside -max 8.5 $hs_inputs
set_input_delay  {*}$outside -min 1.5 $hs_inputs

# ---- Egress (eg_clk) --------------------------------------------------------

set eg_outputs [get_ports {eg_data[*] eg_valid eg_sof eg_eof}]
set outside    [at_mean_arrival eg_clk]
set_output_delay {*}$outside -max  7.0 $eg_outputs
set_output_delay {*}$outside -min -1.0 $eg_outputs
set_input_delay  {*}$outside -max  8.0 [get_ports eg_ready]
set_input_delay  {*}$outside -min  1.0 [get_ports eg_ready]

# ---- Ingress (ig_clk) -------------------------------------------------------

# The pads' budgets count from the clock's edge at its own pin, so ig_clk
# and spi_sck are named without a reference register.
set ig_inputs [get_ports {ig_data[*] ig_valid ig_sof ig_eof}]
set_input_delay  -clock ig_clk -max  8.0 $ig_inputs
set_input_delay  -clock ig_clk -min  1.0 $ig_inputs
set_output_delay -clock ig_clk -max  7.0 [get_ports ig_ready]
set_output_delay -clock ig_clk -min -1.0 [get_ports ig_ready]

# ---- SPI (spi_sck) ----------------------------------------------------------

set_input_delay  -clock spi_sck -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay  -clock spi_sck -min  0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]

# ---- Scan inputs ------------------------------------------------------------

# The ig_data pads also carry the scan chains' inputs, which the copy units
# read only while scan_en is high. Their scan_in setup arc has no such
# condition in the copy unit's timing view, so it is disabled here.
set_disable_timing -from clk -to scan_in [get_cells -filter "ref_name == lzs_copy" *]

# The chip's own scan flops take their scan input only while scan_en is
# high, and their SCD setup arc has no such condition either. Without this
# the ig_data pads would reach the first flop of each clk_core and spi_sck
# chain as a crossing that no budget can meet. Shift mode times them.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp*]

# ---- Asynchronous inputs and outputs ----------------------------------------

# rst_n asserts at any time and is released by a synchronizer in each
# domain, so its paths are held to one core period
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# irq is read by software at any time, so its path is held to one period
set_max_delay 8.68 -ignore_clock_latency -to [get_ports irq]
# irq has no hold relation to any clock
set_false_path -hold -to [get_ports irq]

# ---- Crossings --------------------------------------------------------------

# Data between the ingress, SPI and core domains crosses through Gray-coded
# pointers or held data behind a synchronized flag, so each crossing path
# is held to one core period and hold does not apply.

# ingress to core: write pointer and frame events
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks ig_clk] -to [get_clocks clk_core]
# ingress to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ig_clk] -to [get_clocks clk_core]

# core to ingress: release pointer, frame credits and soft reset
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ig_clk]
# core to ingress: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ig_clk]

# SPI to core: request held beside its toggle
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
# SPI to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

# core to SPI: read data held until the transfer reaches bit 16
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
# core to SPI: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# chip select to SPI: the register armed by a falling spi_cs_n releases the
# shift reset, recovered at the first spi_sck edge half a period later
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_cs] -to [get_clocks spi_sck]
# chip select to SPI: no hold relation between the select and SCK
set_false_path -hold -from [get_clocks spi_cs] -to [get_clocks spi_sck]
