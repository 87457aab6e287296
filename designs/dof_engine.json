{
  "top": "dof_engine",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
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
    "rtl/dof_stripe.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_receiver.sv",
    "rtl/splitter.sv",
    "rtl/spine_slice.sv",
    "rtl/merge_stage.sv",
    "rtl/frame_order.sv",
    "rtl/port_fifo.sv",
    "rtl/dof_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pix", "period_ns": 0.625, "target_ns": 0.625},
    {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_pix_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "dof_engine_tb",
    "files": ["tb/dof_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=scenes",
      "+test=resets",
      "+test=uneven +seed=2",
      "+test=workload",
      "+test=engine_tile_columns",
      "+test=copies"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dof_model.py",
  "macros": ["dof_stripe", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "flow/dof_engine/config.mk",
    "sdc": ["constraints/dof_engine_func.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
