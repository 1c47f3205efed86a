{
  "top": "jtx_top",
  "files": [
    "rtl/jtx_sram_256x128.sv",
    "rtl/jtx_clock_gate.sv",
    "rtl/jtx_lane_ingress.sv",
    "rtl/jtx_desc_table.sv",
    "rtl/jtx_fmt_decimal.sv",
    "rtl/jtx_fmt_base64.sv",
    "rtl/jtx_fmt_escape.sv",
    "rtl/jtx_token_asm.sv",
    "rtl/jtx_text_packer.sv",
    "rtl/jtx_text_scatter.sv",
    "rtl/jtx_text_ring.sv",
    "rtl/jtx_lane_egress.sv",
    "rtl/jtx_lane.sv",
    "rtl/jtx_fifo.sv",
    "rtl/jtx_span.sv",
    "rtl/jtx_reset_tree.sv",
    "rtl/jtx_ingress_port.sv",
    "rtl/jtx_desc_broadcast.sv",
    "rtl/jtx_station.sv",
    "rtl/jtx_egress_port.sv",
    "rtl/jtx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jtx_top_tb",
    "files": [
      "tb/jtx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=kinds +seed=1",
      "+test=kinds +seed=2",
      "+test=latency +seed=1",
      "+test=config +seed=1",
      "+test=config_pairing +seed=1",
      "+test=backpressure +seed=1",
      "+test=wrap +seed=1",
      "+test=reset +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jtx_model.py",
  "macros": [
    "fakeram_256x128",
    "jtx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jtx_top/config.mk",
    "sdc": [
      "constraints/jtx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
