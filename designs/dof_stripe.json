{
  "top": "dof_stripe",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/row_banks.sv",
    "rtl/reciprocal.sv",
    "rtl/normalizer.sv",
    "rtl/gather_lane.sv",
    "rtl/gather_array.sv",
    "rtl/out_fifo.sv",
    "rtl/issue_table.sv",
    "rtl/line_writer.sv",
    "rtl/scheduler.sv",
    "rtl/dof_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 0.625, "target_ns": 0.625}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "bench": {
    "top": "dof_stripe_tb",
    "files": ["tb/dof_stripe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=small",
      "+test=stalls +seed=1",
      "+test=edges",
      "+test=stalls +case=edges +seed=2",
      "+test=coverage",
      "+test=reset",
      "+test=rings",
      "+test=stalls +case=rings_s5 +seed=4",
      "+test=sizes",
      "+test=stalls +case=sizes_s7 +seed=3",
      "+test=uneven",
      "+test=wide"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dof_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "flow/dof_stripe/config.mk",
    "sdc": ["constraints/dof_stripe_func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
