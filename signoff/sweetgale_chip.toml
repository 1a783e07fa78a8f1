# -----------------------------------------------------------------------------
# sweetgale_chip.toml
# Chip settings shared by the base and ECO layouts
# -----------------------------------------------------------------------------

design   = "design.json"
patience = 4

# the copy unit's views, written from its routed layout
[vars]
copy_views = "build/lzs_copy/views"

# corners: the pad ring's Liberty beside the kit's cells
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc  = ["constraints/sweetgale_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sweetgale_shift.sdc"]

# crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.core_soft_reg"]
to     = ["u_core.u_clkrst.u_sync_*.stage_reg", "u_core.u_clkrst.*_sync_reg"]
reason = "rst_n, and the core soft reset for the ingress domain, assert each domain reset at once, and lzs_sync on the domain's own clock releases it"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.armed_reg", "u_core.req_toggle_reg", "u_core.req_write_reg"]
reason = "spi_sck runs only in a transfer, so the SPI slave has no reset synchronizer. The request flops keep their reset value while the cleared arming flop holds the bit counter at 0, and the arming flop, set by a falling spi_cs_n, settles for the 50 ns before the first rising spi_sck"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.sensor_en_reg", "u_core.sensor_result[*]_reg", "u_core.sensor_toggle_reg", "u_core.u_sensor_ctl.done_seen_reg", "u_core.u_sensor_ctl.settle_count[*]_reg"]
reason = "rst_n clears the sensor controller at once. The clk_sens domain reset, which rst_n asserts with it and lzs_sync releases two clk_sens edges later, holds every one of these registers at its reset value through its D input, so the release of rst_n changes no register"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n", "u_core.u_spi.armed_reg"]
to     = ["u_core.u_spi.bit_count[*]_reg", "u_core.u_spi.command_write_reg", "u_core.u_spi.out_shift[*]_reg", "spi_miso_out_reg"]
reason = "Shift reset of the SPI slave, released by a falling spi_cs_n at least 50 ns before the first rising spi_sck while spi_sck is low, and timed as recovery under the one-period max delay"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.req_toggle_reg"]
reason = "SPI request toggle into u_regs.u_sync_request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.req_addr[*]_reg", "u_core.req_write_reg", "u_core.req_wdata[*]_reg"]
reason = "SPI request fields, held from their capture until the next transfer and taken only on the edge of the synchronized request toggle"

[[crossing]]
scheme = "other"
from   = ["u_core.rd_data[*]_reg"]
to     = ["u_core.u_spi.out_shift[*]_reg", "spi_miso_out_reg"]
reason = "Read data is written within 4 clk_core cycles of the read request at the 8th rising spi_sck and then held. The transmitter loads it at the falling spi_sck after the 16th rising edge, at least 850 ns after the request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.ig_soft_reg"]
to     = ["u_core.u_clkrst.u_sync_ig_hold.stage_reg"]
reason = "Ingress soft reset level into ig_clk through u_sync_ig_hold"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ingress.u_events.u_sync_write_pointer.d[*]_reg", "u_core.u_ingress.u_events.r_gray[*]_reg"]
reason = "Gray pointers of the event FIFO"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ingress.u_events.storage[*][*]_reg"]
reason = "Event FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ingress.rel_word_gray_core[*]_reg", "u_core.u_ingress.rel_frames_gray_core[*]_reg"]
reason = "Released word and frame counts into ig_clk as Gray counters that step once per cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ingress.held_reg"]
to     = ["u_core.u_ingress.u_sync_status.stage[*]_reg"]
reason = "Ingress running status into clk_core through u_sync_status"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ingress.active_ig_reg"]
to     = ["u_core.u_ingress.u_sync_status.stage[*]_reg"]
reason = "Ingress activity flag for STATUS bit 3, registered on ig_clk, into clk_core through u_sync_status"

# MISSES past bit 12: 4,100 misses take about 10.5 million core cycles,
# too long for the twelve runs that gate-level simulation repeats
[[extra_bench]]
top      = "sweetgale_tb"
files    = ["tb/history_sram.sv", "tb/sweetgale_tb.sv"]
plusargs = ["+test=misses"]

# scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "lzs_copy/scan_in" = 0 }
ports  = []
stage  = "layout"
reason = "scan flops, the chains and their muxes onto ig_data and eg_data are joined after synthesis. A copy unit reads its scan input only while shifting, so the comparison holds it at 0"

# macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name  = "lzs_sensor"
lef   = "views/lzs_sensor.lef"
lib   = { slow = "views/lzs_sensor_slow.lib", typical = "views/lzs_sensor_typ.lib", fast = "views/lzs_sensor_fast.lib" }
model = ["views/lzs_sensor.v"]

[[macro]]
name = "lzs_copy"
lef  = "$copy_views/lzs_copy.lef"
gds  = "build/lzs_copy/6_final.gds"
lib  = { slow = "$copy_views/lzs_copy_slow.lib", typical = "$copy_views/lzs_copy_typ.lib", fast = "$copy_views/lzs_copy_fast.lib" }

# pads and sensor pins
[[timing.analog_port]]
name   = ["sens_aout"]
reason = "Analog pad of the sensor's observe output, joined pad to pin with no digital timing"

[[timing.macro_pin]]
name   = [
  "u_pad_eg_clk/pad", "u_pad_eg_data0/pad", "u_pad_eg_data1/pad", "u_pad_eg_data2/pad",
  "u_pad_eg_data3/pad", "u_pad_eg_data4/pad", "u_pad_eg_data5/pad", "u_pad_eg_data6/pad",
  "u_pad_eg_data7/pad", "u_pad_eg_eof/pad", "u_pad_eg_sof/pad", "u_pad_eg_valid/pad",
  "u_pad_hs_addr0/pad", "u_pad_hs_addr1/pad", "u_pad_hs_addr2/pad", "u_pad_hs_addr3/pad",
  "u_pad_hs_addr4/pad", "u_pad_hs_addr5/pad", "u_pad_hs_addr6/pad", "u_pad_hs_addr7/pad",
  "u_pad_hs_addr8/pad", "u_pad_hs_addr9/pad", "u_pad_hs_addr10/pad", "u_pad_hs_addr11/pad",
  "u_pad_hs_addr12/pad", "u_pad_hs_addr13/pad", "u_pad_hs_addr14/pad", "u_pad_hs_addr15/pad",
  "u_pad_hs_addr16/pad", "u_pad_hs_addr17/pad", "u_pad_hs_ce_n/pad", "u_pad_hs_clk/pad",
  "u_pad_hs_data0/pad", "u_pad_hs_data1/pad", "u_pad_hs_data2/pad", "u_pad_hs_data3/pad",
  "u_pad_hs_data4/pad", "u_pad_hs_data5/pad", "u_pad_hs_data6/pad", "u_pad_hs_data7/pad",
  "u_pad_hs_data8/pad", "u_pad_hs_data9/pad", "u_pad_hs_data10/pad", "u_pad_hs_data11/pad",
  "u_pad_hs_data12/pad", "u_pad_hs_data13/pad", "u_pad_hs_data14/pad", "u_pad_hs_data15/pad",
  "u_pad_hs_oe_n/pad", "u_pad_hs_we_n/pad", "u_pad_ig_ready/pad", "u_pad_irq/pad",
  "u_pad_spi_miso/pad"
]
reason = "Output pads drive the board's 9.5 pF, above their Liberty limit of 0.7 to 2.6 pF; their delay tables reach 10 pF, which also holds an inout pad's own 0.39 pF input"

[[timing.offset]]
name   = ["u_core.u_spill.bus_rdata*_reg"]
reason = "History bus read data is launched by the external SRAM on the forwarded hs_clk, so its capture registers take their clk_bus through two delay cells (1.5 ns at slow, 0.6 ns at fast) for hold on hs_data; the registers feed the spill engine with the bus clock's full period (flow/sweetgale/cts.tcl)"

# power
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# TopMetal2 space beside wide lines (rule TM2.bR), measured without shielding
[decks]
own = ["signoff/decks/wide_space.drc"]
