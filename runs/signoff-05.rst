signoff-05: the first whole sign-off with every bench run passing
=================================================================

``make signoff`` at commit 0a992a5 rebuilt the flow from synthesis to the GDS on the RTL of
155565b (the frozen RTL) and ran the whole sign-off, then the project's own checks. Every check
of the sign-off command passed but two::

    SIGNOFF FAIL dssm (not signed off): 27 passed; failed: crossings; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The crossing check found the snapshot data unlisted::

    fail unlisted/func: 32 crossings with no [[crossing]] entry: u_regs.u_core.snapshot[9] (core_clk) to u_regs.u_ahb.snapshot_value[9] (fab_clk)

The zero-wait read path of 155565b moved the snapshot's destination from the register behind
``ahb_hrdata`` to ``snapshot_value``, whose load follows the synchronized acknowledge. The
qualified entry in ``signoff/dssm.toml`` was renamed to it, and ``--only crossings`` on the same
layout then passed all ten items. ``record`` was open because ``runs/signoff.csv`` had no row yet.

================================== =========== =============
Figure                             signoff-04  signoff-05
================================== =========== =============
Setup slack, func SS (ps)          42.2        35.3
Hold slack, func and shift FF (ps) 8.0         7.9
Clock latency, core_clk SS (ps)    .           263.4
Clock skew (ps)                    .           26.4
Clock slew at TT (ps)              .           24.9
Static IR drop, VDD / VSS (%)      1.19 / 0.70 0.74 / 0.85
Power (mW)                         .           52.6
Cells from synthesis               .           36,626
Placed cells                       44,182      44,831
Router violations, opens, shorts   0           0
Mutants caught, all / control      .           29/30, 19/20
Lines / branches covered (%)       .           99.35 / 98.83
================================== =========== =============

The project's own checks on the final DEF and netlist all passed: utilization 52.98% at the start,
SLVT 2.8%, 95.7% of flops behind clock gates, no transform flop over 32 loads, floorplan and scan
rules, clock report, eight chains flushed (10,340 scan flops), no control output unknown after
reset, and idle power 12.7% of burst (3.052 against 24.064 mW). Macro power and the IR drop rest
on the fakeram Liberty and the requirements' macro powers, so they are estimates.
