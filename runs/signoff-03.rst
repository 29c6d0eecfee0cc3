signoff-03: the layout of 888b7d1
=================================

The RTL moved twice after signoff-02: the egress tag register gained its reset (174bb7b), and the
``test_mode`` select of the reset synchronizer is now built from fixed cells (888b7d1), which
answers the crossing failure of signoff-01. The flow was run from synthesis to the GDS on that
RTL (place-07, cts-03, route-03), and sign-off was run on the logic, timing, layout and deck
groups. All 21 checks that ran passed::

    SIGNOFF PARTIAL dssm (not signed off): 21 passed; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

================================= ========= =========== ==========
Figure                             route-03  signoff-03  Limit
================================= ========= =========== ==========
Setup slack, func SS (ps)            28.0       35.4        0
Hold slack, func FF (ps)              7.3        7.4        0
Hold slack, shift FF (ps)             7.3        7.4        0
Clock latency, core_clk SS (ps)     255.1      256.0        .
Clock skew (ps)                      21.3       20.3        .
Port skew (ps)                        .         10.9        .
Clock slew at TT (ps)                 .         26.4        60
Power (mW)                            .         51.7        .
Static IR drop (%)                    .          2.96       3
Router and DRC violations             0          0          0
================================= ========= =========== ==========

The crossing check now passes all ten items, the raw reset reaching only the two stages of the
reset synchronizer in functional mode.

The IR drop leaves little margin. Its worst point is the supply pin of ``u_dl64`` (20.7 mV), the
delay-line regfile that is clocked on every advance and sits under the north edge. Elsewhere
the drop stays under 13 mV. The drop is fed over the M9 pins of the block and rests on the
estimated macro power (27.9 of the 51.7 mW), so it is an estimate. A denser M5 grid over the small
regfiles, or more M4 to M5 cuts at their pins, would give the margin back.

The bench and the checks built on it (coverage, mutants, gatesim) were not part of this run.
