{
  "top": "dssm",
  "files": [
    "build/r14/src/rtl/dssm_pkg.sv",
    "build/r14/src/rtl/clock_gate.sv",
    "build/r14/src/rtl/dssm.sv",
    "build/r14/src/rtl/egress.sv",
    "build/r14/src/rtl/fft_delay_line_128.sv",
    "build/r14/src/rtl/fft_delay_line_256.sv",
    "build/r14/src/rtl/fft_delay_line_512.sv",
    "build/r14/src/rtl/fft_delay_line_64.sv",
    "build/r14/src/rtl/fft_delay_line_flops.sv",
    "build/r14/src/rtl/fft_pipe.sv",
    "build/r14/src/rtl/fft_product_tree.sv",
    "build/r14/src/rtl/fft_stage_even.sv",
    "build/r14/src/rtl/fft_stage_odd.sv",
    "build/r14/src/rtl/fft_twiddle_multiplier.sv",
    "build/r14/src/rtl/fft_twiddle_table.sv",
    "build/r14/src/rtl/lte_ingress.sv",
    "build/r14/src/rtl/memory_bank.sv",
    "build/r14/src/rtl/nr_ingest.sv",
    "build/r14/src/rtl/nr_ingest_expand.sv",
    "build/r14/src/rtl/nr_ingest_parser.sv",
    "build/r14/src/rtl/nr_ingest_stream.sv",
    "build/r14/src/rtl/re_owner.sv",
    "build/r14/src/rtl/re_owner_flags.sv",
    "build/r14/src/rtl/re_owner_merge.sv",
    "build/r14/src/rtl/regs.sv",
    "build/r14/src/rtl/regs_ahb.sv",
    "build/r14/src/rtl/regs_core.sv",
    "build/r14/src/rtl/regs_counter.sv",
    "build/r14/src/rtl/reset_synchronizer.sv",
    "build/r14/src/rtl/sequencer.sv",
    "build/r14/src/rtl/sequencer_feed.sv",
    "build/r14/src/rtl/sequencer_output.sv",
    "build/r14/src/rtl/sram_2048x39.sv",
    "build/r14/src/rtl/synchronizer.sv"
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
      "build/r14/src/model/dssm_model_pkg.sv",
      "build/r14/src/tb/dssm_bench_pkg.sv",
      "build/r14/src/tb/dssm_plan_pkg.sv",
      "build/r14/src/tb/dssm_tb.sv"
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
  "model": "build/r14/src/model/dssm_model_pkg.sv",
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
