signoff-24: release 1.3's whole sign-off on layout 12
=====================================================

``make lp-signoff THREADS=8`` on 2026-12-22 in the working copy at commit 80bac9b, on layout 12 of
run lp-route-02 (flow of commit 649bb83, views of commit d632fab), nothing else running: the
whole sign-off (``signoff run signoff/dssm_lp.toml -j 8``, 1,947 s with the project's own checks
after it) and the project's own checks. The layout and views were current, so no stage was built
again. The make ended with status 2, because two own checks fail::

    SIGNOFF OPEN dssm_lp (not signed off): 29 passed; open: equiv, constrained, faults; not applicable: antenna, levels
    FAIL: func SS setup: 49.08 ps, flow 43.1 ps, at u_fft_pipe.u_stage5.sample_q[16]$_DFF_P_/D
    FAIL: SS: 159 misses of the drop-in rule (5.0 ps) over 878 port arcs and 2 clocks
    FAIL: FF: 99 misses of the drop-in rule (5.0 ps) over 878 port arcs and 2 clocks

The three open items are those of ``signoff/pending``: equiv (24 spare flip-flops undecided) and
constrained (25 scan inputs behind the spares), both with a 'tool:' reason, and the fault
``handoff_sdc_uncertainty``, whose check, the SDC check, fails without the fault. The SDC check now
fails at one of its eight figures, setup at SS; setup at FF, which failed on layout 5, reads
258.67 ps against the flow's 258.7 ps.

Figures (record 25 of 25 within tolerance of run signoff-20): power 45.463 mW (cells 20.675 mW),
setup +53.1 ps at SS, hold +12.2 ps at FF, 37,414 cells from synthesis, cell area 7,563.8 um2,
wire 341,370 um, static IR 0.95% on VDD and 0.52% on VSS (estimate), lines 99.2% and branches 98.7%
covered, mutants as run signoff-20.

Own checks that passed: utilization, SLVT share 3.8% (1,725 of 44,899 cells), clock-gate share
95.8% (10,207 of 10,658 flops), fanout, floorplan and scan, clock reports, scan shift through 8
chains (10,643 flops), four-state reset, idle power 11.9% (3.632 of 30.400 mW), seven of the eight
figures of the SDC check, the model arcs against the flat netlist, the ports' clock domains, the
advance count, the owner-flag lookups, the register changes against release 1.1, the spares'
shift timing at SS and FF and its planted fault, and the final netlist's equivalence with the RTL.
The drop-in comparison fails as in run lp-route-02: mean clock arrival at the port registers and
pin capacitances within the rule, 159 arcs at SS and 99 at FF over it.
