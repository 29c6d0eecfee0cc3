{
  "top": "dssm",
  "files": [
    "build/lp/src/rtl/dssm_pkg.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/dssm.sv",
    "build/lp/src/rtl/egress.sv",
    "build/lp/src/rtl/fft_delay_line_128.sv",
    "build/lp/src/rtl/fft_delay_line_256.sv",
    "build/lp/src/rtl/fft_delay_line_512.sv",
    "build/lp/src/rtl/fft_delay_line_64.sv",
    "build/lp/src/rtl/fft_delay_line_flops.sv",
    "build/lp/src/rtl/fft_pipe.sv",
    "build/lp/src/rtl/fft_product_tree.sv",
    "build/lp/src/rtl/fft_stage_even.sv",
    "build/lp/src/rtl/fft_stage_odd.sv",
    "build/lp/src/rtl/fft_twiddle_multiplier.sv",
    "build/lp/src/rtl/fft_twiddle_table.sv",
    "build/lp/src/rtl/lte_ingress.sv",
    "build/lp/src/rtl/memory_bank.sv",
    "build/lp/src/rtl/nr_ingest.sv",
    "build/lp/src/rtl/nr_ingest_expand.sv",
    "build/lp/src/rtl/nr_ingest_parser.sv",
    "build/lp/src/rtl/nr_ingest_stream.sv",
    "build/lp/src/rtl/re_owner.sv",
    "build/lp/src/rtl/re_owner_flags.sv",
    "build/lp/src/rtl/re_owner_merge.sv",
    "build/lp/src/rtl/regs.sv",
    "build/lp/src/rtl/regs_ahb.sv",
    "build/lp/src/rtl/regs_core.sv",
    "build/lp/src/rtl/regs_counter.sv",
    "build/lp/src/rtl/reset_synchronizer.sv",
    "build/lp/src/rtl/sequencer.sv",
    "build/lp/src/rtl/sequencer_feed.sv",
    "build/lp/src/rtl/sequencer_output.sv",
    "build/lp/src/rtl/sram_2048x39.sv",
    "build/lp/src/rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dssm_tb",
    "files": [
      "build/lp/src/model/dssm_model_pkg.sv",
      "build/lp/src/tb/dssm_bench_pkg.sv",
      "build/lp/src/tb/dssm_plan_pkg.sv",
      "build/lp/src/tb/dssm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config_change",
      "+test=collisions",
      "+test=compressed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=strobe_errors",
      "+test=full_scale",
      "+test=nr_late",
      "+test=random",
      "+test=contract_breach"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lp/src/model/dssm_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
