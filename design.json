{
  "top": "falakro_agg",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/agg_apb.sv",
    "rtl/agg_bank.sv",
    "rtl/agg_clock_gate.sv",
    "rtl/agg_ctrl.sv",
    "rtl/agg_drain.sv",
    "rtl/agg_index.sv",
    "rtl/agg_lane.sv",
    "rtl/agg_regs.sv",
    "rtl/agg_reset_sync.sv",
    "rtl/agg_revision.sv",
    "rtl/agg_sram_1r1w.sv",
    "rtl/agg_sync.sv",
    "rtl/agg_xbar.sv",
    "rtl/falakro_agg.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "falakro_agg_tb",
    "files": [
      "tb/falakro_agg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hot +seed=1",
      "+test=drain +seed=1",
      "+test=range +seed=1",
      "+test=cap +seed=1",
      "+test=commands +seed=1",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=single_row +seed=1",
      "+test=random +seed=1",
      "+test=empty_flag +seed=1",
      "+test=capped_flag +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/falakro_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_rows_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
