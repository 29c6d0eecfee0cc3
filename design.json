{
  "top": "dssm",
  "files": [
    "rtl/dssm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/dssm.sv",
    "rtl/egress.sv",
    "rtl/fft_delay_line_128.sv",
    "rtl/fft_delay_line_256.sv",
    "rtl/fft_delay_line_512.sv",
    "rtl/fft_delay_line_64.sv",
    "rtl/fft_delay_line_flops.sv",
    "rtl/fft_pipe.sv",
    "rtl/fft_product_tree.sv",
    "rtl/fft_stage_even.sv",
    "rtl/fft_stage_odd.sv",
    "rtl/fft_twiddle_multiplier.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/lte_ingress.sv",
    "rtl/memory_bank.sv",
    "rtl/nr_ingest.sv",
    "rtl/nr_ingest_expand.sv",
    "rtl/nr_ingest_parser.sv",
    "rtl/nr_ingest_stream.sv",
    "rtl/re_owner.sv",
    "rtl/re_owner_flags.sv",
    "rtl/re_owner_merge.sv",
    "rtl/regs.sv",
    "rtl/regs_ahb.sv",
    "rtl/regs_core.sv",
    "rtl/regs_counter.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sequencer.sv",
    "rtl/sequencer_feed.sv",
    "rtl/sequencer_output.sv",
    "rtl/sram_2048x39.sv",
    "rtl/synchronizer.sv"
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
      "model/dssm_model_pkg.sv",
      "tb/dssm_bench_pkg.sv",
      "tb/dssm_plan_pkg.sv",
      "tb/dssm_tb.sv"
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
  "model": "model/dssm_model_pkg.sv",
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
