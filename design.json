{
  "top": "olearia_warp",
  "files": [
    "rtl/warp_sync.v",
    "rtl/warp_reset_sync.v",
    "rtl/warp_clock_gate.v",
    "rtl/warp_ahb.v",
    "rtl/warp_cdc.v",
    "rtl/warp_regs.v",
    "rtl/warp_seq.v",
    "rtl/warp_step.v",
    "rtl/warp_recip.v",
    "rtl/warp_project.v",
    "rtl/warp_interp.v",
    "rtl/warp_tags.v",
    "rtl/warp_bank_port.v",
    "rtl/warp_bank.v",
    "rtl/warp_xbar.v",
    "rtl/warp_out.v",
    "rtl/warp_fill.v",
    "rtl/warp_prefetch.v",
    "rtl/olearia_warp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.52,
      "target_ns": 9.52
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_olearia_warp",
    "files": [
      "tb/warp_axi_memory.sv",
      "tb/warp_ahb_master.sv",
      "tb/warp_stream_sink.sv",
      "tb/tb_olearia_warp.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=r1_stride",
      "+test=r2_split",
      "+test=r3_resets",
      "+test=r4_wide",
      "+test=r5_edges",
      "+test=r6_commit",
      "+test=resets_len +seed=1",
      "+test=backpressure +seed=1",
      "+test=frames",
      "+test=ahb_regs",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/warp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/olearia_warp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
