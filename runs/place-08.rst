place-08: first placement with sample and grid memories
========================================================

The first placement of the floorplan for the new memory roles, on the RTL of commit 318f74a
(merged as dc42d81). Synthesis gave 37,257 cells, 10,476 of them registers, which is 3,100
fewer than signoff-09, mostly because the grid-write queue is gone at four antennas. The
floorplan script now finds the 2048x39 memories by role and index and places them as follows:

=============== =========== ================ ======================================
Macro           Orientation x (um)           Pin edge faces
=============== =========== ================ ======================================
``u_sample0``   MY          20.16 to 40.49   shared channel with ``u_sample1``
``u_sample1``   R0          60.49 to 80.82   shared channel with ``u_sample0``
``u_grid0``     R0          104.97 to 125.30 pipeline input channel (24.15 um wide)
``u_grid1``     MY          125.30 to 145.63 shared channel with ``u_grid2``
``u_grid2``     R0          165.63 to 185.96 shared channel with ``u_grid1``
=============== =========== ================ ======================================

All five stand on the south core edge. The core came out at 199.800 x 239.760 um (53.01% at
the start), with the four delay-line macros in a row along the north edge as before.

Placed timing at the slow corner, ideal clocks, after global-route parasitics::

    worst slack max 42.3
    tns max 0.0
    Design area 26330 um^2 55% utilization.

    u_fft_pipe.u_twiddle4.rows_re3_q[2][18] -> u_fft_pipe.u_stage9.sample_q[27]   42.3 ps
    u_fft_pipe.u_twiddle1.rows_im3_q[0][24] -> u_fft_pipe.u_stage3.sample_q[0]    43.2 ps
    u_sequencer.u_output.write_memory[0]    -> u_sequencer.u_feed.issue_position[9] 45.2 ps

The transform limits the clock, as it did with the old roles: the worst paths are the carry
chains from a twiddle multiplier's product rows into the next stage's adder. The worst slack
under each unit (``make units``, placement parasitics):

=============== ========= ================ =========
Unit             Worst ps  Unit             Worst ps
=============== ========= ================ =========
u_sequencer       30.7     u_re_owner         78.6
u_fft_pipe        35.7     u_regs             83.3
u_nr_ingest       57.6     u_memory_bank     166.2
u_egress          77.5     u_lte_ingress     196.6
=============== ========= ================ =========

Global routing of the placement left one track of overflow on one edge. The tightest spot is
over the east side of ``u_dl256`` and ``u_dl128`` (152.8, 196.1 um, 118%), the same spot that
route-01 closed without a marker, and the shared pin channels show no hot spot because their
soft bands keep cells out.

How the memory traffic placed: the read-data registers of the wrappers sit at the edge of the
bands, at x 41.6 and 82.0 um for the sample memories and 84.5 um for ``u_grid0``, since the two
overlapping bands of a shared channel cover it. The feed queue and the NR merge went to the
ingress strip (x 9 to 17 um), next to NR ingest, and stage 1 sat north of the channel at
(65, 188) um beside ``u_dl512``. The pipeline then ran east along the delay lines, down the east
strip (stages 5 and 6 and the 32- and 16-sample delay lines at x 190 um) and back west along the
north strip, to end at stage 10 near (25, 180) um. The grid write stream therefore runs 100 um
and more to reach ``u_grid1`` and ``u_grid2``, with 166 ps to spare in the memory bank.

None of this limits timing, so the floorplan was kept and the run went on to the clock trees and
routing (route-05). The project's checks all passed: utilization 53.01%, SLVT 4.3%, clock gates
95.8% of flops, no transform flop over 32 loads, floorplan and scan with seven core chains of 1,473
flops and one of 151 on ``fab_clk``. Hold was not judged here.
