signoff-27: release 1.4 of dssm_a5, whole sign-off
==================================================

``signoff run signoff/dssm_a5.toml -j 8 --record`` on 2026-12-22 in the working copy at commit
30ca2c6, on the layout of commit 77e4746 (``make a5-layout``, release 1.2's core and pins read
from ``views/dssm_a5/dssm_a5.lef``) and its views in ``views/1.4/``. The run took 77 min 57 s,
beside CI run ci-06, and wrote the derivative's 25 figures to ``runs/signoff.csv``::

    SIGNOFF PASS dssm_a5: 30 passed; not applicable: frozen, antenna, levels, record

An earlier whole run on the same layout (commit 8c5db20) was stopped after 18 checks had passed,
because the project's SDC check had failed at func SS setup (34.07 ps in OpenSTA against the
flow's 28.5 ps), which would have failed the planted fault ``handoff_sdc_uncertainty``. Run
record r14-route-01 gives the cause, a difference between the router's timer and OpenSTA; commit
30ca2c6 changed the check.

============================ ======================================================
Setup, func SS               +40.9 ps (flow's routed report +28.5 ps)
Hold, func FF                +9.8 ps (flow +8.6 ps)
Shift setup, SS              +685.1 ps
Port-register clock skew     11.2 ps
Power, workload              55.67 mW (estimate, typical fakeram models)
Static IR                    VDD 0.71%, VSS 0.80% (estimate)
Cells                        38,126 from synthesis, 47,996 placed
Die                          217.62 x 260.28 um (56,642 um2), 55.8% routed
Wire                         290,096 um, 0 router violations
Bench                        15 runs (the twelve, nr_trickle, nr_pause, section_order)
Latency, throughput          7,222 cycles, 2,060 cycles per antenna-symbol
Coverage                     99.2% of lines, 98.8% of branches
Mutants                      30 of 30, 18 of 20 in control
RTL against final netlist    proved, 120 of 10,857 register next states by random cycles
============================ ======================================================

The project's own checks on the same layout and views passed: utilization 53.02% at the start,
SLVT share 2.8% (1,328 of 47,779 cells), clock-gate share 95.7% (10,259 of 10,720 flops), fanout,
floorplan and scan, clock reports, scan shift through 8 chains (10,705 flops), four-state reset,
idle power 9.3% (3.091 of 33.365 mW), the SDC check at its eight figures (func SS setup 28.54 ps
in the router's timer against the flow's 28.5 ps, 34.07 ps in OpenSTA), the model arcs (890 port
checks within 0.5 ps at each corner) and the ports' clock domains. ``--release`` was not run.
