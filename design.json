{
  "top": "cieza_ifu",
  "files": [
    "rtl/ifu_pkg.sv",
    "rtl/ifu_sync.sv",
    "rtl/ifu_reset_bridge.sv",
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_sram_512x32.sv",
    "rtl/ifu_sram_256x32.sv",
    "rtl/ifu_sram_1024x8.sv",
    "rtl/ifu_async_fifo.sv",
    "rtl/ifu_axi_master.sv",
    "rtl/ifu_refill.sv",
    "rtl/ifu_tac_update.sv",
    "rtl/ifu_counter_update.sv",
    "rtl/ifu_memory.sv",
    "rtl/ifu_addr_mux.sv",
    "rtl/ifu_resteer.sv",
    "rtl/ifu_fetch.sv",
    "rtl/ifu_lookup.sv",
    "rtl/ifu_predecode.sv",
    "rtl/ifu_fold.sv",
    "rtl/ifu_ras.sv",
    "rtl/ifu_queue.sv",
    "rtl/ifu_decode_out.sv",
    "rtl/cieza_ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "axi_clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cieza_ifu_tb",
    "files": [
      "model/ifu_model_pkg.sv",
      "tb/ifu_tb_pkg.sv",
      "tb/ifu_tb_programs.sv",
      "tb/ifu_tb_axi_memory.sv",
      "tb/cieza_ifu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=refill+burst_last+miss_order",
      "+test=locks",
      "+test=config",
      "+test=core_reset+reset_phase",
      "+test=axi_reset",
      "+test=review_fetch",
      "+test=review_branch+return_depth",
      "+test=review_update",
      "+test=stress +seed=1",
      "+test=fetch_fault+decode_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifu_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cieza_ifu_func.sdc"
    ]
  },
  "goal": {
    "figure": "decode_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
