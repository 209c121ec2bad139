{
  "top": "pimc_top",
  "files": [
    "build/eco3/src/rtl/pimc_pkg.sv",
    "build/eco3/src/rtl/pimc_clock_mux.sv",
    "build/eco3/src/rtl/pimc_clock_gate.sv",
    "build/eco3/src/rtl/pimc_clock_root.sv",
    "build/eco3/src/rtl/pimc_phase_counter.sv",
    "build/eco3/src/rtl/pimc_divider.sv",
    "build/eco3/src/rtl/pimc_reset_ctrl.sv",
    "build/eco3/src/rtl/pimc_booth_encode.sv",
    "build/eco3/src/rtl/pimc_booth.sv",
    "build/eco3/src/rtl/pimc_csa_tree.sv",
    "build/eco3/src/rtl/pimc_complex_mul.sv",
    "build/eco3/src/rtl/pimc_basis.sv",
    "build/eco3/src/rtl/pimc_fir.sv",
    "build/eco3/src/rtl/pimc_nlms.sv",
    "build/eco3/src/rtl/pimc_coef.sv",
    "build/eco3/src/rtl/pimc_cancel.sv",
    "build/eco3/src/rtl/pimc_branch_regs.sv",
    "build/eco3/src/rtl/pimc_branch.sv",
    "build/eco3/src/rtl/pimc_reset_sync.sv",
    "build/eco3/src/rtl/pimc_sync_bit.sv",
    "build/eco3/src/rtl/pimc_clock.sv",
    "build/eco3/src/rtl/pimc_ahb.sv",
    "build/eco3/src/rtl/pimc_cfg.sv",
    "build/eco3/src/rtl/pimc_sram.sv",
    "build/eco3/src/rtl/pimc_history.sv",
    "build/eco3/src/rtl/pimc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "build/eco/src/tb/models/fakeram7_256x32.sv",
      "build/eco/src/tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=saturation",
      "+test=delay",
      "+test=rounding",
      "+test=taps",
      "+test=sync",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=reset_cross",
      "+test=capture +next=clip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/pimc_model.py",
  "macros": [
    "fakeram7_256x32",
    "pimc_branch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pimc_top.cfg.tcl",
    "sdc": [
      "constraints/pimc_top.flow.sdc"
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
