{
  "top": "diorite_mld",
  "files": [
    "rtl/mld_clock_gate.sv",
    "rtl/mld_reset_sync.sv",
    "rtl/mld_sync.sv",
    "rtl/mld_skid.sv",
    "rtl/mld_sram_256x128.sv",
    "rtl/mld_sram_256x64.sv",
    "rtl/mld_sequencer_framer.sv",
    "rtl/mld_sequencer_issue.sv",
    "rtl/mld_sequencer.sv",
    "rtl/mld_whiten_schedule.sv",
    "rtl/mld_whiten_delay.sv",
    "rtl/mld_whiten_divider.sv",
    "rtl/mld_whiten_inner.sv",
    "rtl/mld_whiten_matrix.sv",
    "rtl/mld_whiten.sv",
    "rtl/mld_lse.sv",
    "rtl/mld_lane_input.sv",
    "rtl/mld_lane.sv",
    "rtl/mld_logsum_tree.sv",
    "rtl/mld_posterior_lse.sv",
    "rtl/mld_posterior.sv",
    "rtl/mld_combiner_lse.sv",
    "rtl/mld_combiner.sv",
    "rtl/mld_regs_port.sv",
    "rtl/mld_regs_core.sv",
    "rtl/mld_regs.sv",
    "rtl/mld_tap.sv",
    "rtl/mld_mbist.sv",
    "rtl/diorite_mld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5,
      "target_ns": 5
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "diorite_mld_tb",
    "files": [
      "tb/diorite_mld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=short_pairs",
      "+test=stalls +seed=1",
      "+test=regs",
      "+test=framing",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_trst",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mld_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/diorite_mld.sdc"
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
