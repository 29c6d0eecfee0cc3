signoff-17: the whole sign-off of dssm_a5
=========================================

``signoff run signoff/dssm_a5.toml -j 8 --record --out build/a5/signoff-full`` ran on the layout
of the five-antenna derivative built from commit 9b7222d (the egress change of review item DR48 and
the five-antenna bench merged, the 2048x39 bands of 4.05 um), with its hand-off views committed in
``views/dssm_a5`` at commit c5fde99. It wrote the 25 figures of ``dssm_a5`` into
``runs/signoff.csv`` and passed every check, in 45 minutes::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 220 s
    PASS  crossings    10 of 10 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  electrical   13 of 13 items passed, 504 s
    PASS  parasitics   3 of 3 items passed, 505 s
    PASS  slack        36 of 36 items passed, 507 s
    PASS  corners      11 of 11 items passed, 507 s
    PASS  bench        16 of 16 items passed, 894 s
    PASS  coverage     3 of 3 items passed, 895 s
    PASS  exceptions   3 of 3 items passed, 898 s
    PASS  constrained  19 of 19 items passed, 898 s
    PASS  clocks       16 of 16 items passed, 898 s
    PASS  sdc          23 of 23 items passed, 899 s
    PASS  rtl          7 of 7 items passed, 951 s
    PASS  routing      6 of 6 items passed, 963 s
    PASS  power        4 of 4 items passed, 1149 s
    PASS  macros       19 of 19 items passed, 1349 s
    PASS  ir           2 of 2 items passed, 1453 s
    PASS  gatesim      24 of 24 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 1830 s
    PASS  mutants      2 of 2 items passed, 1901 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 699 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dssm_a5: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks passed on the same layout and views, each run by ``make a5-make-...``:

================================ ================================================================
Check                            Result
================================ ================================================================
utilization at the start         53.01% (cells 6,044.1, taps 268.5, macros 22,627.0 um2 over a
                                 core of 54,596.3 um2)
SLVT share                       4.8% (2,207 of 46,311 cells)
clock gates                      95.7% of flops (10,245 of 10,706)
pipeline fanout                  0 of 6,574 transform flops over 32 loads
floorplan and scan               pass; channel 49.220 um against the 12.100 um it must hold
clock report, SS and FF          pass
hold cells                       5,899, of which 911 in front of macro inputs
scan shift                       every chain shifted without error: six chains of 1,506 and one
                                 of 1,504 on core_clk, 151 on fab_clk, 10,691 flops
four-state reset                 no control output unknown after reset
idle power                       2.988 mW idle against 33.216 mW burst, 9.0% (at most 15%)
hand-off SDC alone               pass in both modes at both corners (func SS setup 11.91 ps
                                 against the flow's 11.9 ps)
model arcs                       890 port checks within 0.5 ps at SS and at FF
port clock domains               pass
================================ ================================================================

Figures
-------

Setup is +17.8 ps at SS, on a carry path of stage 5 into the 32-sample delay line
(``u_fft_pipe.u_stage5.sample_q[17]`` to ``u_fft_pipe.u_dl32.taps_q[31][25]``), and hold +6.4 ps
at FF inside the delay lines (``u_fft_pipe.u_dl32.taps_q[2][2]`` to
``u_fft_pipe.u_dl16.taps_q[5][27]/SI``, a shift path). Static IR drop is 0.80% on VDD and 0.74% on
VSS (estimates), the workload takes 55.7 mW (estimate, 29.7 mW of it in the macros), clock latency
215 ps at SS with 26.9 ps of skew and 14.9 ps of port-register skew.

=================================== =============== ===================
Figure                              a5-route-01     signoff-17
=================================== =============== ===================
RTL                                 before DR48     with DR48
cells from synthesis                38,006          38,157 (38,147 counted)
setup, func SS (ps)                 +45.7           +17.8
hold, FF (ps)                       +5.4            +6.4
die (um2)                           56,628          56,642
placed cells                        46,843          46,528
cell area (um2)                     7,512.8         7,483.3
IR drop VDD / VSS                   0.68% / 0.77%   0.80% / 0.74%
power, workload (mW)                55.7            55.7
=================================== =============== ===================

The egress change of DR48 moved the synthesis of the transform (the same RTL there, a different
mapping), and setup at SS fell from +45.7 to +17.8 ps on a transform path. It was taken as it
stands, since every check passes. Hold at each memory input, on the flow's parasitics at FF
(``make a5-make-macro-inputs``): 7.7 ps worst (``u_sample1``), 0.94 to 2.04 hold cells an
input at the 2048x39 memories, none more than 1.6 um from the pin edge. With the macros' setup and
hold checks derated by 10% as well (``SDC=constraints/macro_check_derate.sdc``, review item DR51)
the worst falls to 2.7 ps and every input still meets hold.

Not checked here: the deck ran on 119 of the die's 594 windows (the sign-off's sample), and the
four macro types are black boxes in DRC and LVS.
