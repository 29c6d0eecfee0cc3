signoff-28: release 1.3 of dssm (dssm_lp), whole sign-off
==========================================================

``signoff run signoff/dssm_lp.toml -j 8 --out build/lp/signoff-full`` on 2026-12-23 in the
working copy at commit db2d6d3, on the layout that ``make lp-views`` had rebuilt in run
lp-retry-01 (views byte-equal to ``views/1.3/``), with ``signoff/pending`` of commit aa1a073. It
took 59 minutes. The project's own checks of ``make lp-signoff`` were not run::

    OPEN  equiv        5 of 6 items passed
    OPEN  constrained  17 of 19 items passed
    ERROR faults       5 of 7 items passed
            error model_arcs_unset: the command fails without the fault: [ERROR ORD-0007]
            build/lp/flow/6_final.odb does not exist.
            error handoff_sdc_uncertainty: the command fails without the fault: ...
    PASS  record       25 of 25 items passed
    SIGNOFF FAIL dssm_lp (not signed off): 29 passed; failed: faults; open: equiv, constrained;
    not applicable: antenna, levels

equiv and constrained fail under their 'tool:' rows, as in run lp-retry-01. The two faults failed
because the run was started directly rather than through ``make lp-signoff``, whose ``lp-views``
step writes the views' digest that commit a187b85 introduced; release 1.3's views had been built
before that commit, so in the sign-off's copies, which lack the layout databases, the clean runs
rebuilt the abstract and stopped on the missing ``6_final.odb``. ``make lp-views`` then wrote the
digest (views again byte-equal to ``views/1.3/``), and the faults check was run again on its own
(below). Every other check passed; the record check found the figures of signoff-24 (setup +53.1
ps at SS, hold +12.2 ps at FF, 45.46 mW, 37,414 cells from synthesis, cell area 7,563.8 um2).
Coverage is 99.2% of lines and 98.7% of branches, and the mutation bar holds 30 of 30 and 18 of
20 in control.

``signoff run signoff/dssm_lp.toml -j 8 --only faults --out build/lp/signoff-faults2`` at commit
2b86b6a, after that ``make lp-views``, took 40 minutes and passed::

    PASS  faults       7 of 7 items passed
    SIGNOFF PARTIAL dssm_lp (not signed off): 1 passed

So, with the faults check taken from that run, release 1.3 would stand at SIGNOFF OPEN with only
the two 'tool:' rows open; no single whole run has shown that verdict here.
