{
  "top": "rsdec",
  "files": [
    "build/eco2/src/rtl/rsdec_pkg.sv",
    "build/eco2/src/rtl/rsdec_rev_final_pkg.sv",
    "build/eco2/src/rtl/rsdec.sv",
    "build/eco2/src/rtl/rsdec_apb.sv",
    "build/eco2/src/rtl/rsdec_chien.sv",
    "build/eco2/src/rtl/rsdec_chien_lane.sv",
    "build/eco2/src/rtl/rsdec_clock_gate.sv",
    "build/eco2/src/rtl/rsdec_core_regs.sv",
    "build/eco2/src/rtl/rsdec_gf_inverse.sv",
    "build/eco2/src/rtl/rsdec_input.sv",
    "build/eco2/src/rtl/rsdec_kes_array.sv",
    "build/eco2/src/rtl/rsdec_kes_cell.sv",
    "build/eco2/src/rtl/rsdec_list_port.sv",
    "build/eco2/src/rtl/rsdec_locator.sv",
    "build/eco2/src/rtl/rsdec_output.sv",
    "build/eco2/src/rtl/rsdec_passthrough.sv",
    "build/eco2/src/rtl/rsdec_ranker.sv",
    "build/eco2/src/rtl/rsdec_reset_sync.sv",
    "build/eco2/src/rtl/rsdec_ring_port.sv",
    "build/eco2/src/rtl/rsdec_seq_context.sv",
    "build/eco2/src/rtl/rsdec_seq_queue.sv",
    "build/eco2/src/rtl/rsdec_sequencer.sv",
    "build/eco2/src/rtl/rsdec_sram_1p_256x16.sv",
    "build/eco2/src/rtl/rsdec_sram_2p_256x16.sv",
    "build/eco2/src/rtl/rsdec_sram_2p_256x32.sv",
    "build/eco2/src/rtl/rsdec_sync.sv",
    "build/eco2/src/rtl/rsdec_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "pt_clk",
      "period_ns": 6.024,
      "target_ns": 6.024
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsdec_tb",
    "files": [
      "build/eco2/src/tb/rsdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases",
      "eco/cases2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=trials",
      "+test=beyond",
      "+test=review",
      "+test=framing,counters +revision=final",
      "+test=gaps",
      "+test=resets",
      "+test=apb",
      "+test=stalls",
      "+test=bypass",
      "+test=workload",
      "+test=passthrough,latency",
      "+test=reserve"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/rsdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/rsdec_func.sdc",
      "constraints/rsdec_crossings.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
