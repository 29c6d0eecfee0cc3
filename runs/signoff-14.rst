signoff-14: the whole sign-off of release 1.1
=============================================

``signoff run signoff/dssm_nr_trickle.toml -j 8 --record --out build/eco/signoff-full`` ran on
the ECO layout of run record eco-02 (built at commit 4d92ec0 from release 1.0's routed layout and
the final RTL patch), with release 1.1's hand-off views committed in ``views/1.1`` at commit
d0fa9b9. It wrote the 22 figures of ``dssm_nr_trickle`` into ``runs/signoff.csv`` and passed every
check, in 23 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  placement    4 of 4 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  electrical   13 of 13 items passed, 136 s
    PASS  slack        36 of 36 items passed, 139 s
    PASS  frozen       7 of 7 items passed, 141 s
    PASS  corners      11 of 11 items passed, 141 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  exceptions   3 of 3 items passed, 405 s
    PASS  constrained  19 of 19 items passed, 405 s
    PASS  clocks       16 of 16 items passed, 405 s
    PASS  sdc          23 of 23 items passed, 406 s
    PASS  routing      6 of 6 items passed, 567 s
    PASS  crossings    10 of 10 items passed, 608 s
    PASS  bench        16 of 16 items passed, 659 s
    PASS  rtl          7 of 7 items passed, 754 s
    PASS  coverage     3 of 3 items passed, 898 s
    PASS  power        4 of 4 items passed, 923 s
    PASS  macros       19 of 19 items passed, 1005 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  gatesim      24 of 24 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1323 s
    PASS  mutants      2 of 2 items passed, 1392 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dssm_nr_trickle: 31 passed; not applicable: antenna, levels, record

The ``frozen`` check compared the layout with release 1.0's routed DEF: ports, pins, pin order,
outline, placement and clock tree are unchanged, and the 49 cells that the patch swept are the
only placement changes (``frozen.except``). Its figures are 204 cells added, 49 removed, none
resized or moved, and 414 nets rerouted, within the goals of 218, 0 and 538. ``equiv`` proved the
final netlist equal to the resynthesized patched RTL (scan held at 0), and ``rtl`` matched it to
the patched RTL, with 120 of 32,549 compare points, all in the transform's twiddle registers,
resting on 20,000 random cycles. The planted fault that puts back release 1.0's RTL under the
patched bench made run nr_trickle fail, as it must.

The figures equal those of release 1.0 (runs signoff-12 and signoff-13) but for the cells and the
bench's loss counts::

    setup_slack_ns=0.03773 hold_slack_ns=0.006946 power_mw=48.664 synth_cells=37717
    cell_area_um2=7454.5 wire_length_um=3.1456e+05 latency_spread_cycles=0
    bench_held_lost_antenna_symbols=6 bench_breach_lost_antenna_symbols=4 (release 1.0: 4 and 2)

The two loss counts grew with the new cases of backpressure and contract_breach (run record
bench-02). Setup at SS is limited by the transform's adder chain from twiddle multiplier 2 into
stage 5, and hold at FF by the data input of ``u_grid2``, as in release 1.0.

The project's own checks then ran on the same layout and views, as ``make eco-signoff`` runs them
(``final-checks scan-check reset-x-check idle-power sdc-check arc-check domain-check`` with
``BUILD=build/eco``), and passed:

    PASS: utilization                 53.00% at the start (2_1_floorplan.def of release 1.0)
    PASS: slvt share                  1,868 of 46,354 cells, 4.0%
    PASS: clock gate share            10,085 of 10,536 flops, 95.7%
    PASS: fanout                      0 of 6,574 transform flops over 32 loads
    PASS: floorplan and scan
    PASS: clock report                SS and FF
    PASS: scan shift through 8 chains (10,521 scan flops)
    PASS: no control output unknown after reset
    PASS: idle power                  3.270 mW idle against 33.771 mW burst, 9.7% (at most 15%)
    PASS: sdc-check                   8 of 8 within 1 ps of the flow (func SS setup 32.21 ps, flow 31.5 ps)
    PASS: arc-check                   886 port checks of each model within 0.5 ps of the flat netlist
    PASS: domain-check                no port bit meets registers of another clock

Not run here: the ``--release`` bars (run release-1.1), and a rebuild from a fresh clone (run
signoff-15). The mutation check counts run nr_trickle, which comes in as an extra bench; at a
release only the twelve runs of the design's own bench count, and they reach the same 30 of 30 and
18 of 20.
