{
  "top": "sweetgale",
  "files": [
    "rtl/lzs_pkg.sv",
    "rtl/lzs_sync.sv",
    "rtl/lzs_clkgate.sv",
    "rtl/lzs_clkmux.sv",
    "rtl/lzs_sram_2p.sv",
    "rtl/lzs_afifo.sv",
    "rtl/lzs_clkrst.sv",
    "rtl/lzs_spi.sv",
    "rtl/lzs_regs.sv",
    "rtl/lzs_sensor_ctl.sv",
    "rtl/lzs_ingress.sv",
    "rtl/lzs_ibread.sv",
    "rtl/lzs_copy.sv",
    "rtl/lzs_xbar.sv",
    "rtl/lzs_sched.sv",
    "rtl/lzs_spill.sv",
    "rtl/lzs_reorder.sv",
    "rtl/lzs_egress.sv",
    "rtl/lzs_root.sv",
    "rtl/lzs_core.sv",
    "rtl/sweetgale.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.68,  "target_ns": 8.68},
    {"port": "ig_clk",   "period_ns": 17.36, "target_ns": 17.36},
    {"port": "spi_sck",  "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sweetgale_tb",
    "files": ["tb/history_sram.sv", "tb/sweetgale_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=rst_ingress,rst_ingress_taken,rst_ingress_edge",
      "+test=rst_core,rst_core_map",
      "+test=rst_egress,rst_egress_unsent",
      "+test=rst_chip,pages_reset",
      "+test=errors",
      "+test=ordering,fill_read",
      "+test=testmode",
      "+test=rate",
      "+test=regs,wake",
      "+test=mix,pages",
      "+test=slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lzs_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    {"name": "lzs_sensor", "model": "views/lzs_sensor.v"},
    "lzs_copy"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sweetgale/config.tcl", "sdc": ["constraints/sweetgale_func.sdc"]},
  "goal": {"figure": "bench_egress_busy_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
