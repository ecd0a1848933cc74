{
  "top": "molonglo",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/stream_ready.sv",
    "rtl/line_stager.sv",
    "rtl/block_float.sv",
    "rtl/block_transform.sv",
    "rtl/coder_lane.sv",
    "rtl/packer.sv",
    "rtl/out_fifo.sv",
    "rtl/reg_block.sv",
    "rtl/cfg_cross.sv",
    "rtl/molonglo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "molonglo_tb",
    "files": [
      "tb/molonglo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=rates",
      "+test=narrow",
      "+test=config",
      "+test=special",
      "+test=stall",
      "+test=freeze",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/molonglo_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/molonglo_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
