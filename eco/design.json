{
  "top": "rfc",
  "files": [
    "build/eco2/src/rtl/rfc_pkg.sv",
    "build/eco2/src/rtl/rfc.sv",
    "build/eco2/src/rtl/rfc_axi_rd.sv",
    "build/eco2/src/rtl/rfc_axi_wr.sv",
    "build/eco2/src/rtl/rfc_bank_arbiter.sv",
    "build/eco2/src/rtl/rfc_clock_gate.sv",
    "build/eco2/src/rtl/rfc_clock_mux.sv",
    "build/eco2/src/rtl/rfc_comp_lane.sv",
    "build/eco2/src/rtl/rfc_dec_lane.sv",
    "build/eco2/src/rtl/rfc_hdr_cache.sv",
    "build/eco2/src/rtl/rfc_regfile_64x64.sv",
    "build/eco2/src/rtl/rfc_regs.sv",
    "build/eco2/src/rtl/rfc_req_queue.sv",
    "build/eco2/src/rtl/rfc_reset_sync.sv",
    "build/eco2/src/rtl/rfc_ring_node.sv",
    "build/eco2/src/rtl/rfc_rsp_fifo.sv",
    "build/eco2/src/rtl/rfc_sched.sv",
    "build/eco2/src/rtl/rfc_sram_256x32.sv",
    "build/eco2/src/rtl/rfc_sram_256x34.sv",
    "build/eco2/src/rtl/rfc_stage.sv",
    "build/eco2/src/rtl/rfc_sync.sv",
    "build/eco2/src/rtl/rfc_tags.sv",
    "build/eco2/src/rtl/rfc_tile_slice.sv",
    "build/eco2/src/rtl/rfc_write_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "build/eco2/src/tb/rfc_model_pkg.sv",
      "build/eco2/src/tb/rfc_axi_mem.sv",
      "build/eco2/src/tb/rfc_ring_master.sv",
      "build/eco2/src/tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=miss +seed=2",
      "+test=rewrite +seed=3",
      "+test=backpressure +seed=4",
      "+test=core_reset +seed=5",
      "+test=drain_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=ring_core_reset +seed=8",
      "+test=registers +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=corner_cases +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/tb/rfc_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rfc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fetch_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
