{
  "top": "leoben_arn",
  "files": [
    "rtl/arn_pkg.sv",
    "rtl/arn_clock_gate.sv",
    "rtl/arn_fp_adder.sv",
    "rtl/arn_fp_csa_tree.sv",
    "rtl/arn_fp_round_bf16.sv",
    "rtl/arn_fp_add3.sv",
    "rtl/arn_fp_square.sv",
    "rtl/arn_fp_add.sv",
    "rtl/arn_fp_sum.sv",
    "rtl/arn_fp_mul3.sv",
    "rtl/arn_sram_256x128.sv",
    "rtl/arn_regfile_128x64.sv",
    "rtl/arn_slice_input.sv",
    "rtl/arn_slice_lane.sv",
    "rtl/arn_slice_acc.sv",
    "rtl/arn_slice_reduce.sv",
    "rtl/arn_slice_rowbuf.sv",
    "rtl/arn_slice_gamma.sv",
    "rtl/arn_slice_ctrl.sv",
    "rtl/arn_slice_rescale.sv",
    "rtl/arn_slice.sv",
    "rtl/arn_reset_pipe.sv",
    "rtl/arn_skid.sv",
    "rtl/arn_rsqrt_table.sv",
    "rtl/arn_rsqrt.sv",
    "rtl/arn_top_ingress.sv",
    "rtl/arn_top_spine.sv",
    "rtl/arn_top_reply_table.sv",
    "rtl/arn_top_stat.sv",
    "rtl/arn_top_egress.sv",
    "rtl/arn_top_wb.sv",
    "rtl/arn_top_regs.sv",
    "rtl/leoben_arn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "leoben_arn_tb",
    "files": [
      "tb/leoben_arn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_back_to_back_replies",
      "+test=r2_reply_order",
      "+test=reply_errors",
      "+test=r11_credit_gaps",
      "+test=r10_layer_change",
      "+test=fp_special_values",
      "+test=r8_core_reset",
      "+test=r7_axi_reset",
      "+test=early_peer",
      "+test=rank_write_in_reset",
      "+test=burst_completed_rows"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/arn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "arn_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/leoben_arn.func.sdc"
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
