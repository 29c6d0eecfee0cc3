signoff-20: the whole sign-off of release 1.3 and the project's own checks
============================================================================

``signoff run signoff/dssm_lp.toml -j 8 --record`` on layout 5 of run lp-route-01 (the flow of
commit c8aff5d, views in ``views/1.3/``), in the working tree on 2026-12-22, then the project's
own checks of ``make lp-signoff`` on the same layout. The verdict was SIGNOFF FAIL, 28 checks
passing and three failing: equiv, constrained and faults. The figures were written to
``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        8 of 8 items passed
   ERROR equiv        5 of 6 items passed
         error registers: 24 of 10630 registers' next states are undecided: spare_egress_0_flop1, ...
   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 25 endpoints are unconstrained: u_egress.eg_data[1]$_DFF_P_/SI, ...
   ERROR faults       5 of 7 items passed
         error drop_in_arc_raised: the command fails without the fault
         error handoff_sdc_uncertainty: the command fails without the fault
   figures: power_mw=45.477 setup_slack_ns=0.053135 hold_slack_ns=0.01216 cell_power_mw=20.69

Causes and what was done
------------------------

equiv leaves the next state of 24 of the 64 spare scan flip-flops undecided. They are added at
layout and have no partner in synthesis, their data is tied and their clock gate's functional
enable is tied off. The rtl check of the same run passed, with 144 compare points, the spares
among them, on random cycles. ``make lp-make-final-equivalence`` proves the final netlist, spares
included, equal to the RTL with ``scan_en`` at 0 (EQUIVALENT, exit 0). The item is open in
``signoff/pending`` with a 'tool:' reason.

constrained finds 25 scan inputs unconstrained in both modes, those that spare flip-flops drive.
The timer takes a clock gate whose functional enable is tied low as constant 0 whatever its test
enable does (``report_constant`` gives GCLK 0 in the shift mode), so no spare flip-flop has a
clock. ``make lp-spare-timing`` lifts the ties in a session of its own and times every path into
and out of the 64 spares in scan shift: setup at SS with +9,678 ps, hold at FF with +13.03 ps at
``spare_regs_4_flop0/QN``. With the ties kept it fails (``make lp-spare-timing-fault``). The item
is open in ``signoff/pending`` with a 'tool:' reason, and so is the same item of CI's early run.

The fault drop_in_arc_raised ran the drop-in comparison, which fails on release 1.3 itself, so it
could not show the fault. It now runs the comparison of release 1.1's built models against its
committed ones (``make lp-drop-in-self``), which passes at SS and FF, with the arc raised in the
built model, where it fails (``FAIL: SS: 4 misses``, by hand with the fault's sed). It was not
run again in a whole sign-off. The fault handoff_sdc_uncertainty ran the SDC check,
which fails on release 1.3 without the fault (below); it is open in ``signoff/pending``.

Own checks
----------

====================================== ======================================================
Check                                   Result
====================================== ======================================================
utilization at the start                53.22%, pass
SLVT share                              3.6% (1,604 of 44,768 cells), pass
clock-gate share                        95.8% (10,207 of 10,658 flip-flops), pass
pipeline fanout                         0 of 6,632 flip-flops over 32 loads, pass
floorplan and scan rules                pass
clock report, SS and FF                 pass
scan shift through the eight chains     pass, 10,643 flip-flops
four-state reset                        pass
idle power                              3.638 of 30.415 mW, 12.0% (at most 15%), pass
models against the flat netlist         886 port checks within 0.5 ps at SS and FF, pass
port clock domains                      pass
SDC alone against the flow's report     FAIL at func SS setup (+49.08 against +43.1 ps) and
                                        func FF setup (+256.67 against +258.4 ps), the other
                                        six figures within 0.1 ps
drop-in comparison with release 1.1     FAIL: 263 of 878 arcs at SS and 191 at FF over 5 ps
advance count                           pass, the table of the specification
register changes against release 1.1    pass, every change with its reason
spare timing in scan shift              pass at SS and FF, fails with the ties kept
final netlist against the RTL           EQUIVALENT
====================================== ======================================================

The SDC check compares the hand-off SDC, timed alone in the static timer, with the flow's routed
report. At SS the flow reads a path through two clock gates, from ``u_twiddle1`` to ``u_stage3``,
6 ps worse than the static timer does with ``constraints/func.sdc`` alone, which gives +49.08 ps
as the hand-off SDC does. At FF the two drop-in scenes of the routed repair move the flow's
figure by 1.7 ps. Release 1.1's idle share was 9.7% (3.27 of 33.77 mW, run signoff-14). The burst
power fell by more than the idle power, so the share rose, as the review table's DR62 expected.

Not run
-------

A whole sign-off after the changes to the fault and the pending rows, and ``make signoff`` from
a clean clone with the four configurations, were not run. ``--release`` was not run, because the
release is not signed off.
