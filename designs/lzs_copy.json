{
  "top": "lzs_copy",
  "files": [
    "rtl/lzs_pkg.sv",
    "rtl/lzs_copy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lzs_copy_tb",
    "files": [
      "tests/copy/lzs_copy_tb.sv"
    ],
    "plusargs": [
      "+case=tokens +seed=1",
      "+case=tokens +seed=2 +grant=30 +ready=40",
      "+case=errors +seed=3",
      "+case=errors +seed=4 +grant=10 +wait=1000",
      "+case=near +seed=5 +ready=50",
      "+case=full +seed=6",
      "+case=full +seed=7 +grant=70 +ready=60",
      "+case=window +seed=8 +grant=60 +ready=60",
      "+case=resets +seed=9",
      "+case=resets +seed=10 +grant=5 +wait=1000 +ready=50",
      "+case=mix +seed=11 +grant=60 +ready=70",
      "+case=mix +seed=12 +grant=20 +wait=1000 +ready=20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lzs_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lzs_copy/config.tcl",
    "sdc": [
      "constraints/lzs_copy_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}