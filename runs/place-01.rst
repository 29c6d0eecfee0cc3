place-01: first placement of the full top
=========================================

The first run of the whole flow on the full ``dssm`` netlist of synth-01: floorplan, scan swap,
power grid, timing-driven global placement, stitching, repair and detailed placement, about a
minute in all on 8 threads.

The floorplan came out at a core of 198.72 x 238.41 um (die 203.04 x 242.73 um), with 53.01%
of the core taken by cells, taps and macros at the start. The scan swap replaced 9,861 flops,
left the two reset synchronizer flops and the synchronizer flops plain, and moved the test
enable of 52 inferred clock gates to ``scan_en``. The chains came out as six of 1,388 flops,
one of 1,384 on ``core_clk`` and one of 149 on ``fab_clk``.

Placed timing at the slow corner, ideal clocks, after global-route parasitics::

    core_clk      37.5 ps  u_fft_pipe.u_twiddle2.rows_re3_q[0][4] -> u_fft_pipe.u_stage5.sample_q[18]
    fab_clk     1001.5 ps  ahb_haddr[11] -> u_regs.u_ahb.phase[0]
    path delay   168.1 ps  core_rst_n -> nr_ready
    asynchronous 835.0 ps  core_rst_n -> u_core_reset.stage2

The worst core path is the final carry chain of the twiddle multiplier after stage 4, a row of
``FAx1`` cells, with about 37 ps to spare. The SLVT share was 4.1% and 95.8% of the flops sit
behind clock gates.

The floorplan check failed on this run, but the layout was not at fault: the scan chain trace
stopped at the inverter pairs that setup repair put on the stitched nets. The trace now passes
inverters as well as buffers, and the same database then passed.

Hold was not judged: clocks are ideal and no clock tree is built yet.
