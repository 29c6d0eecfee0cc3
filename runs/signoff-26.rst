signoff-26: release 1.4 of dssm, whole sign-off
===============================================

``signoff run signoff/dssm_r14.toml -j 8`` on 2026-12-22 in the working copy at commit 4f765eb,
on the layout of commit 6c72017 (``make r14-layout``, release 1.1's core and pins read from
``views/1.1/dssm.lef``) and the views of the same commit. The run took 64 min 48 s::

    SIGNOFF PASS dssm_r14: 32 passed; not applicable: antenna, levels

Run signoff-25, the first whole run on the same layout (commit ac2fc9d, with ``--record``, 22
figures written to ``runs/signoff.csv``), failed only its rebuilt check, because the patterns
``views/1.4/dssm_*.lib`` and ``dssm_*.sdc`` also matched the derivative's files in ``views/1.4/``::

    fail views/1.4/dssm_*.lib: 4 files are committed and 2 built: dssm_a5_FF.lib, dssm_a5_SS.lib
    SIGNOFF FAIL dssm_r14 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

Commit 4f765eb names the four files, and signoff-26 passed every check. A run before that one,
on commit 6c72017, was stopped when its bench, mutants, coverage and gatesim checks could not
build the bench in Verilator (``return new(...)`` in ``dssm_tb.sv``); commit ac2fc9d rewrote the
line. The fault runs of signoff-26 ran while commit 30ca2c6 changed the project's SDC check, so
they may have used either version of that check; both fail on the planted fault.

Figures (record 24 of 24 within tolerance of signoff-25):

============================ ======================================================
Setup, func SS               +51.8 ps (flow's routed report +47.6 ps)
Hold, func FF                +7.1 ps (flow +7.5 ps)
Shift setup, SS              +678.3 ps
Port-register clock skew     13.1 ps
Power, workload              48.48 mW (estimate, typical fakeram models)
Static IR                    VDD 1.04%, VSS 0.55% (estimate)
Cells                        37,780 from synthesis, 45,991 placed
Die, core                    204.39 x 244.35 um, core 200.07 x 240.03 um, 56.0% routed
Wire                         310,424 um, 0 router violations
Bench                        16 runs (the twelve, nr_trickle, nr_pause, section_order)
Coverage                     99.2% of lines, 98.6% of branches
Mutants                      30 of 30, 18 of 20 in control
RTL against final netlist    proved, 120 of 10,686 register next states by random cycles
Frozen against release 1.1   ports, pins, pin order, outline unchanged
============================ ======================================================

The project's own checks on the same layout and views (``make r14-make-...``) passed:
utilization 53.02% at the start, SLVT share 3.6% (1,661 of 45,773 cells), clock-gate share
95.7% (10,099 of 10,550 flops), fanout (0 of 6,574 transform flops over 32 loads), floorplan and
scan, clock reports, scan shift through 8 chains (10,535 flops), four-state reset, idle power
9.3% (3.135 of 33.573 mW), the model arcs against the flat netlist (886 port checks within
0.5 ps at each corner), the ports' clock domains, and the SDC check at its eight figures in the
version of commit 30ca2c6 (func SS setup 47.59 ps against the flow's 47.6 ps in the router's
timer, 47.64 ps in the static timer). ``--release`` was not run.
