{
  "top": "smvd",
  "files": [
    "rtl/smvd.v",
    "rtl/smvd_add4.v",
    "rtl/smvd_adder.v",
    "rtl/smvd_butterfly.v",
    "rtl/smvd_clock_gate.v",
    "rtl/smvd_compress.v",
    "rtl/smvd_cost.v",
    "rtl/smvd_east_buffer.v",
    "rtl/smvd_east_copy.v",
    "rtl/smvd_east_head.v",
    "rtl/smvd_east_order.v",
    "rtl/smvd_filter_lane.v",
    "rtl/smvd_gated_register.v",
    "rtl/smvd_hadamard4.v",
    "rtl/smvd_interp.v",
    "rtl/smvd_original_write.v",
    "rtl/smvd_regs.v",
    "rtl/smvd_reset_sync.v",
    "rtl/smvd_residual.v",
    "rtl/smvd_satd.v",
    "rtl/smvd_sequencer.v",
    "rtl/smvd_sram_original.v",
    "rtl/smvd_sram_window.v",
    "rtl/smvd_sync.v",
    "rtl/smvd_window_read.v",
    "rtl/smvd_window_write.v",
    "rtl/smvd_write_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "smvd_tb",
    "files": [
      "tb/smvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=sizes",
      "+test=ties",
      "+test=random",
      "+test=backpressure",
      "+test=reuse",
      "+test=chain",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=regs",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smvd_model.c",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
