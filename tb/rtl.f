rtl/dssm_pkg.sv
rtl/clock_gate.sv
rtl/dssm.sv
rtl/fft_delay_line_128.sv
rtl/fft_delay_line_256.sv
rtl/fft_delay_line_512.sv
rtl/fft_delay_line_64.sv
rtl/fft_delay_line_flops.sv
rtl/fft_pipe.sv
rtl/fft_product_tree.sv
rtl/fft_stage_even.sv
rtl/fft_stage_odd.sv
rtl/fft_twiddle_multiplier.sv
rtl/fft_twiddle_table.sv
rtl/grid_bank.sv
rtl/lte_ingress.sv
rtl/nr_ingest.sv
rtl/nr_ingest_expand.sv
rtl/nr_ingest_parser.sv
rtl/nr_ingest_stream.sv
rtl/re_owner.sv
rtl/re_owner_flags.sv
rtl/re_owner_merge.sv
rtl/regs.sv
rtl/regs_ahb.sv
rtl/regs_core.sv
rtl/regs_counter.sv
rtl/reorder.sv
rtl/reset_synchronizer.sv
rtl/sequencer.sv
rtl/sequencer_feed.sv
rtl/sequencer_output.sv
rtl/sram_2048x39.sv
rtl/synchronizer.sv
