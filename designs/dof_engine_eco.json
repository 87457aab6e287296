{
  "top": "dof_engine",
  "files": [
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/skid_buffer.sv",
    "build/eco/rtl/row_banks.sv",
    "build/eco/rtl/reciprocal.sv",
    "build/eco/rtl/normalizer.sv",
    "build/eco/rtl/gather_lane.sv",
    "build/eco/rtl/gather_array.sv",
    "build/eco/rtl/out_fifo.sv",
    "build/eco/rtl/issue_table.sv",
    "build/eco/rtl/line_writer.sv",
    "build/eco/rtl/scheduler.sv",
    "build/eco/rtl/dof_stripe.sv",
    "build/eco/rtl/ahb_regs.sv",
    "build/eco/rtl/cfg_receiver.sv",
    "build/eco/rtl/splitter.sv",
    "build/eco/rtl/spine_slice.sv",
    "build/eco/rtl/merge_stage.sv",
    "build/eco/rtl/frame_order.sv",
    "build/eco/rtl/port_fifo.sv",
    "build/eco/rtl/dof_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dof_engine_tb",
    "files": [
      "build/eco/tb/dof_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "dof_stripe",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dof_engine/config.mk",
    "sdc": [
      "constraints/dof_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
