# -----------------------------------------------------------------------------
# config.tcl
# Flow settings of the sweetgale chip
# -----------------------------------------------------------------------------

# ---- Design -----------------------------------------------------------------

set DESIGN_JSON       design.json
set TOP               sweetgale

# The copy units come hardened and enter synthesis as black boxes with
# their RTL's ports, so the chip synthesizes before the copy unit is
# routed; floorplan and later stages read its views. The sensor enters as
# its Liberty view.
set SYNTH_SKIP_FILES  {}
set SYNTH_BLACKBOXES  {lzs_copy}

set SRAM_MASTER       RM_IHPSG13_2P_512x32_c2_bm_bist
set SRAM_DIR          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set IO_DIR            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set COPY_VIEWS        build/lzs_copy/views
set BLOCK_VIEWS       [list $COPY_VIEWS]

set SYNTH_LIBS [list \
  $SRAM_DIR/lib/${SRAM_MASTER}_slow_1p08V_125C.lib \
  $IO_DIR/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  views/lzs_sensor_slow.lib]

# ---- Constraints ------------------------------------------------------------

set SDC(func)         constraints/sweetgale_func.sdc
set SDC(shift)        constraints/sweetgale_shift.sdc
set FLOW_MODES        {func shift}

# Endpoints that no constraint times: the forwarded clocks are clock
# sources, the sensor pads are analog, and test mode turns the hs_data
# drivers off.
set UNTIMED_ENDPOINTS(func)  {hs_clk eg_clk sens_aout sens_avdd sens_avss}
set UNTIMED_ENDPOINTS(shift) {hs_clk eg_clk sens_aout sens_avdd sens_avss hs_data*}

# ---- Libraries --------------------------------------------------------------

# The kit ships SRAM views at -55 C only, and they stand in for the fast
# corner at -40 C.
set EXTRA_LEFS [list \
  $IO_DIR/lef/sg13g2_io.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $SRAM_DIR/lef/$SRAM_MASTER.lef \
  views/lzs_sensor.lef \
  $COPY_VIEWS/lzs_copy.lef]

set EXTRA_LIBS(slow) [list \
  $IO_DIR/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $SRAM_DIR/lib/${SRAM_MASTER}_slow_1p08V_125C.lib \
  views/lzs_sensor_slow.lib \
  $COPY_VIEWS/lzs_copy_slow.lib]
set EXTRA_LIBS(typ) [list \
  $IO_DIR/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $SRAM_DIR/lib/${SRAM_MASTER}_typ_1p20V_25C.lib \
  views/lzs_sensor_typ.lib \
  $COPY_VIEWS/lzs_copy_typ.lib]
set EXTRA_LIBS(fast) [list \
  $IO_DIR/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $SRAM_DIR/lib/${SRAM_MASTER}_fast_1p32V_m55C.lib \
  views/lzs_sensor_fast.lib \
  $COPY_VIEWS/lzs_copy_fast.lib]

# ---- Die and core -----------------------------------------------------------

# Height from the west side, which has the most pads (24):
#   pad ring inset   140 um  bond pad 70 + seal ring 70
#   corner cell      180 um  sg13g2_Corner
#   pads            1944 um  24 x 81 um (80 um cell, 1 um filler after each)
#   die height      2 x 140 + 2 x 180 + 1944 + 16 = 2600 um
# The core sits 40 um inside the pads' inner edge (320 um from the die
# edge), which leaves room for the TopMetal1/TopMetal2 supply ring. On the
# site grid (0.48 x 3.78 um) the core is 1874.88 um high, 496 rows.
#
# Width from utilization at 53% of the core, with the cell areas of the
# first placement, which still had four copy units (scan flops, repair
# buffers and tie cells included). With three units the placed utilization
# is 51.0%; the outline is fixed at RTL freeze.
#   SRAMs            12 x 685.49 x 219.77          1.808 mm2
#   sensor           320 x 260                     0.083 mm2
#   copy unit cells  4 x 0.091                     0.362 mm2
#   chip cells       about 33,000                  0.570 mm2
#   total                                          2.823 mm2 -> 5.33 mm2 core
# A core of 2839.68 x 1874.88 um gives 3560 um of die width.
set PAD_INSET         140
set PAD_DEPTH         180
set DIE_AREA          {0 0 3560 2600}
set CORE_AREA         {360.00 362.88 3199.68 2237.76}

# core utilization band held by scripts/check_floorplan.py
set UTILIZATION       53.0
set UTILIZATION_BAND  3.0

# ---- Pads -------------------------------------------------------------------

# Each side is listed in the order of rising die coordinate: north and south
# from west to east, east and west from south to north. Signal pads are
# named by their port, supply pads by the net they bring in. The pads of a
# side are spread at an even whole-micron pitch with fillers in every gap,
# so no supply pad abuts another pad. The sensor pads follow the order of
# the sensor's pins along its south edge.
set PADS(north) {
  hs_clk
  hs_data[0] hs_data[1] hs_data[2] hs_data[3] hs_data[4] hs_data[5]
  hs_data[6] hs_data[7] hs_data[8] hs_data[9] hs_data[10] hs_data[11]
  hs_data[12] hs_data[13] hs_data[14] hs_data[15]
  hs_ce_n hs_we_n hs_oe_n
  VDD VSS IOVDD IOVSS
}
set PADS(east) {
  VDD VSS IOVDD IOVSS
  hs_addr[0] hs_addr[1] hs_addr[2] hs_addr[3] hs_addr[4] hs_addr[5]
  hs_addr[6] hs_addr[7] hs_addr[8] hs_addr[9] hs_addr[10] hs_addr[11]
  hs_addr[12] hs_addr[13] hs_addr[14] hs_addr[15] hs_addr[16] hs_addr[17]
}
set PADS(south) {
  eg_clk
  eg_data[0] eg_data[1] eg_data[2] eg_data[3] eg_data[4] eg_data[5]
  eg_data[6] eg_data[7]
  eg_valid eg_sof eg_eof eg_ready
  VDD VSS IOVDD IOVSS IOVDD IOVSS
  sens_avss sens_aout sens_avdd
}
set PADS(west) {
  VSS VDD
  irq scan_en test_mode rst_n clk_core
  spi_miso spi_mosi spi_cs_n spi_sck
  ig_ready ig_eof ig_sof ig_valid
  ig_data[7] ig_data[6] ig_data[5] ig_data[4] ig_data[3] ig_data[2]
  ig_data[1] ig_data[0]
  ig_clk
}

# supply pad masters by net
array set SUPPLY_PAD {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

set PAD_CORNER        sg13g2_Corner
set PAD_FILLERS       {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                       sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set BOND_PAD          bondpad_70x70

# ---- Macros -----------------------------------------------------------------

set MACROS            [list $SRAM_MASTER lzs_copy lzs_sensor]
set MACRO_ORIENTS     {R0 MX MY R180}

# Rows stop 5 um short of each macro's sides, inside its hard halo, so no
# sliver of row is left between the reorder SRAMs for the grid to feed.
# Above and below, a row that ends on a macro's edge is cut too: with no
# margin there, the row under each SRAM kept its Metal1 followpin, 0.07 um
# from the SRAM's own Metal1 (1,834 M1.b markers and five LVS shorts at the
# SRAM edges in run chip-final-3).
set ROW_HALO          {5 2}

# SRAM roles by instance name; the history slots are the rest, taken in
# name order, the first half to the west column
set SRAM_INGRESS      *ingress*
set SRAM_REORDER      *reorder*

# margins in um
set SLOT_CHANNEL      120
set SLOT_PAIR_GAP     40
set INGRESS_CHANNEL   100
# The reorder channel carries the lowest copy unit's 222 south pins, the
# reorder banks' pins and the buses that turn up the corridors beside the
# copy column. At 86 um it ended global routing with 13 of overflow (run
# chip-grt-3), so it takes 20 um of the north strip.
set REORDER_CHANNEL   100
# Abutted reorder SRAMs broke NBL.c (3.2 um) and NW.b1 across their
# 0.43 um gaps, so they stand 5 um apart.
set REORDER_GAP       5
set REORDER_TO_SENSOR 60
set EGRESS_STRIP      30
set NORTH_STRIP       76
set COPY_CHANNEL      120
set SRAM_HALO         10
set COPY_HALO         5
set SENSOR_RING       30
set SOFT_GAP          60

# sensor supply pins: pin, pad port, net and use
set SENSOR_SUPPLIES   {avdd sens_avdd AVDD POWER avss sens_avss AVSS GROUND}

# ---- Routing ----------------------------------------------------------------

set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set PIN_LAYERS        {}

# Crowded Metal2 slows detailed routing most, so it keeps the largest
# margin; the slot channels carry their buses on Metal3 and Metal5. After
# the tree, 0.65, 0.5, 0.15 and 0.15 left 1,562 of overflow after five
# congestion rounds in the channels that the copy units' pins face, and
# these left 859.
set GRT_ADJUSTMENTS   {Metal2 0.45 Metal3 0.40 Metal4 0.10 Metal5 0.10}

# TopMetal1 carries no signal. As the global router's top layer, with no
# capacity, it keeps Metal5 open over the copy units.
set GRT_CEILING_LAYER TopMetal1

# up to 100 congestion rounds, against the 30 or so that the route takes
set GRT_CONGESTION_ITERATIONS 100

# The chip's global route reaches no overflow only after about 30 rounds,
# and the incremental route after each hold repair stopped on congestion
# with 95 endpoints changed (GRT-0232). Its overflow goes to the detailed
# router and stands in grt_congestion_*.rpt.
set GRT_ALLOW_CONGESTION 1

# ---- Scan -------------------------------------------------------------------

# The scan enable is the pad's core side. Eight chains enter on the
# ig_data pads and leave on the eg_data pads in test mode: chains 0 to 5
# on the clk_core family, chain 6 on ig_clk and chain 7 on spi_sck. Chains
# 0 to 2 end in the copy units' own chains, which the RTL joins to the
# eg_data pads. The RTL ties the other scan outputs low, so synthesis
# leaves no net for them, and those chains end in a mux on test_mode in
# front of their eg_data pad. Each entry names the chain's input net
# behind the ig_data pad, its tail, the clock port whose flops it takes
# and the tail mux's select.
set SCAN_ENABLE       scan_en_in
set SCAN_CHAINS {
  {ig_data_in[0] u_core.g_copy[0].u_copy/scan_in clk_core}
  {ig_data_in[1] u_core.g_copy[1].u_copy/scan_in clk_core}
  {ig_data_in[2] u_core.g_copy[2].u_copy/scan_in clk_core}
  {ig_data_in[3] u_pad_eg_data3/c2p              clk_core test_mode_in}
  {ig_data_in[4] u_pad_eg_data4/c2p              clk_core test_mode_in}
  {ig_data_in[5] u_pad_eg_data5/c2p              clk_core test_mode_in}
  {ig_data_in[6] u_pad_eg_data6/c2p              ig_clk   test_mode_in}
  {ig_data_in[7] u_pad_eg_data7/c2p              spi_sck  test_mode_in}
}

# The SPI arming flop is clocked by spi_cs_n, which no chain shifts with.
set SCAN_EXCLUDE      {u_core.u_spi.armed_reg}

# First stages of the synchronizers, which never end a chain. The stage
# register of lzs_sync takes the name of its input net after synthesis in
# some instances (d).
set SCAN_SYNC_FIRST   {*u_sync*.stage*_reg *u_sync*.d*_reg}

# scan_en fans out to every flop and clock gate, so the flow buffers it
set FLOW_FREE_PORTS   {scan_en}

# test_mode reaches the clock muxes, reset bypasses and pad muxes across
# the die; repair buffers it with its case analysis lifted
set FLOW_BUFFERED_PORTS {test_mode}

# The test_mode pad drove its net across the die to three loads from the
# ring, 1.365 ns of slew at slow against 1.2 (run chip-final-3); a buffer at
# the core edge beside the pad takes the net over.
set PAD_BUFFERS       {u_pad_test_mode/p2c}

# ---- Placement and repair ---------------------------------------------------

# Root region east of the centre copy unit: every cell clocked straight from
# clk_core or clk_bus (root gates, dividers, always-on synchronizers), the
# enable registers of the root gates and the gating unit's logic.
set ROOT_REGION_SIZE      {100 80}
set ROOT_REGION_GAP       5
set ROOT_CLOCK_PINS       {u_pad_clk_core/p2c u_core.u_clkrst.u_gate_bus.u_cell/GCLK}
set ROOT_REGION_CELLS     {u_core.u_root.*}

# The ingress gate is on ig_clk and stays beside the ingress port.
set ROOT_REGION_EXCLUDE   {u_core.u_root.u_gate_ingress.*}
set ROOT_REGION_MIN_CELLS 40

set PLACE_DENSITY     0.60

# Timing-driven global placement stops the chip with an assertion in its
# rebuffering step, so the chip places by wire length and leaves timing
# to the repair that follows.
set PLACE_TIMING_DRIVEN 0

set SETUP_MARGIN      0.05
set HOLD_MARGIN       0.05

# The routed database's setup repair keeps 0.2 ns in hand for the nets that
# it and the later hold sessions route again: the last setup session closed
# at +0.108 ns on its own parasitics and sign-off read -0.021 ns (run
# chip-final-3).
set ECO_SETUP_MARGIN  0.20

# Shift at fast comes again after the main mode's last setup session, which
# left 0.032 ns of scan hold open in run chip-final-3. Shift at slow has
# more than 1.9 ns of setup slack from the tree on, so it has no session.
set ECO_SESSIONS      {func:slow func:fast shift:fast func:slow shift:fast}

# After the tree, hold repair may take every delay cell. With the shortest
# alone it needed 2,587 cells, a third of them at the copy units' inputs
# (0.3 ns of hold in their view at fast), and global routing overflowed in
# the channels those inputs face; with all three it needed 1,266.
set HOLD_DONT_USE     {}

# Hold repair waits for the tree. With ideal clocks it met the SRAMs' hold
# with delay cells on nets that also feed registers, and those cost up to
# 1.2 ns of setup once the clocks were propagated.
set PLACE_HOLD_REPAIR 0

# Fast sessions keep hold cells off endpoints with less setup slack than
# this at slow (flow/hold_guard.tcl).
set HOLD_GUARD_SETUP  0.15

# In the eco stage the fast sessions keep hold cells off every net of the
# worst path into an endpoint with less setup slack than this at slow
# (flow/eco_hold.tcl). A delay cell that the fast corner's hold repair
# takes costs up to 0.62 ns at slow. Run chip-route-3 guarded only the
# endpoints' own nets and read -0.972 ns of setup after the fast sessions.
set ECO_GUARD_SETUP   0.7

# Scan inputs that miss hold in shift mode get delay cells of their own in
# the eco stage, off the functional nets (flow/eco_hold.tcl).
set ECO_SCAN_HOLD_MODES {shift}
set ECO_SCAN_HOLD_CELLS {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}

# Sign-off holds clk_bus's port registers within 0.521 ns of their mean
# clock arrival at every corner. The port balance of the clock tree stage
# works from placement estimates, and after routing the egress registers
# came early at slow: u_core.eo_ready_reg and eg_valid_out_reg about 0.63 ns
# ahead (an extraction of b328d9c's routed database, calibrated on the
# sign-off of release 1.3), the egress data registers about 0.50 ns and
# u_core.u_egress.skid_valid_reg 0.45 ns. Their balance cells take longer
# delay cells in the eco stage, ahead of its repairs: the 0.66 ns cell on
# the first leaf, and the 0.38 ns cell of the same size on the others.
set ECO_CELL_SWAPS {
  port_balance_clk_bus_2_0 sg13g2_dlygate4sd3_1
  port_balance_clk_bus_0_0 sg13g2_dlygate4sd2_1
  port_balance_clk_bus_1_0 sg13g2_dlygate4sd2_1
  port_balance_clk_bus_3_0 sg13g2_dlygate4sd2_1
}

# The fix stage's buffers speed up shift paths, so its rounds check scan
# hold at fast again in these modes (flow/fix.tcl).
set FIX_SCAN_HOLD_MODES {shift}

# make antenna-strict found input gates of these reorder SRAM address pins
# over the limit of 200 from Metal3 up, without diode credit: the first two
# at 267 and 236 on the layout of 0319b17, the third at 236.6 on that of
# fa27233, each gate 2.5 um beside its pin. The router joins their drivers
# above Metal3. A diode beside each pin protects the input gate inside.
set FIX_DIODE_PINS {
  u_core.u_reorder.g_bank[0].u_sram.u_macro/B_ADDR[5]
  u_core.u_reorder.g_bank[1].u_sram.u_macro/A_ADDR[6]
  u_core.u_reorder.g_bank[1].u_sram.u_macro/B_ADDR[5]
}

set MAX_UTILIZATION   70

# A clone of the bus clock mux, made by the tree builder, drove the hs_clk
# pad in one run, and the forwarded clocks then lost their master clock.
set KEEP_CELLS        {u_core.u_clkrst.u_mux_bus.u_cell u_core.u_clkrst.u_mux_sens.u_cell}

# With both corners loaded, the divided and forwarded clocks take the slow
# corner's latency at the fast one too, and hold repair chased misses of
# 6 ns on the egress outputs that neither corner has alone. After the tree
# the main session loads the slow corner for setup, and hold is repaired
# in a session for each corner.
set MAIN_CORNERS      {slow}
set SESSION_CORNERS   {fast slow}

# ---- GDS --------------------------------------------------------------------

# The sensor is drawn from its LEF as a black box, and fill keeps out of it
# and its ring on every layer.
set EXTRA_GDS [list \
  $IO_DIR/gds/sg13g2_io.gds \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
  $SRAM_DIR/gds/$SRAM_MASTER.gds \
  build/lzs_copy/6_final.gds]
set GDS_ABSTRACTS     {lzs_sensor}
set GDS_SEAL_RING     1
set GDS_FILL          1
# Metal5 over the copy units is filled at the chip, off their straps.
set GDS_FILL_OVER     {lzs_copy:Metal5}
set GDS_KEEPOUTS      [list lzs_sensor $SENSOR_RING]
