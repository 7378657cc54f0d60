{
  "top": "mte",
  "files": [
    "rtl/mte_sync.sv",
    "rtl/mte_reset_sync.sv",
    "rtl/mte_clock_gate.sv",
    "rtl/mte_sram_2p_512x32.sv",
    "rtl/mte_sram_1p_512x64.sv",
    "rtl/mte_input.sv",
    "rtl/mte_sample_buffer.sv",
    "rtl/mte_minmax.sv",
    "rtl/mte_span_table.sv",
    "rtl/mte_coarse.sv",
    "rtl/mte_refetch_queue.sv",
    "rtl/mte_segment_tester.sv",
    "rtl/mte_popcount.sv",
    "rtl/mte_refetch.sv",
    "rtl/mte_counter_bank.sv",
    "rtl/mte_result.sv",
    "rtl/mte_registers.sv",
    "rtl/mte_ring_node.sv",
    "rtl/mte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.533,
      "target_ns": 8.533
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mte_tb",
    "files": [
      "tb/mte_ring_master.sv",
      "tb/mte_tb_model.sv",
      "tb/mte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=cases",
      "+test=saturation",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=framing",
      "+test=ring",
      "+test=nodes",
      "+test=backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mte_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
