{
  "top": "rfc",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/rfc.sv",
    "rtl/rfc_axi_rd.sv",
    "rtl/rfc_axi_slice.sv",
    "rtl/rfc_axi_wr.sv",
    "rtl/rfc_bank_arbiter.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_clock_mux.sv",
    "rtl/rfc_comp_lane.sv",
    "rtl/rfc_dec_lane.sv",
    "rtl/rfc_hdr_cache.sv",
    "rtl/rfc_regfile_64x64.sv",
    "rtl/rfc_regs.sv",
    "rtl/rfc_req_queue.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_ring_node.sv",
    "rtl/rfc_rsp_fifo.sv",
    "rtl/rfc_sched.sv",
    "rtl/rfc_sram_256x32.sv",
    "rtl/rfc_sram_256x34.sv",
    "rtl/rfc_stage.sv",
    "rtl/rfc_sync.sv",
    "rtl/rfc_tags.sv",
    "rtl/rfc_tile_slice.sv",
    "rtl/rfc_write_table.sv"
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
      "tb/rfc_model_pkg.sv",
      "tb/rfc_axi_mem.sv",
      "tb/rfc_ring_master.sv",
      "tb/rfc_tb.sv"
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
  "model": "tb/rfc_model_pkg.sv",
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
