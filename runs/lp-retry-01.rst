lp-retry-01: release 1.3's open sign-off items tried again
===========================================================

On 2026-12-23, with sign-off command 1.6d, at commit 21b0f89 (``signoff/pending`` as at
edd3d96). ``make lp-views THREADS=8`` built release 1.3's layout and views from the sources in 15
minutes; its LEF, SDC and scan definitions came out byte-equal to ``views/1.3/``. Then, on that
layout:

``signoff run signoff/dssm_lp.toml -j 4 --only equiv,constrained`` fails both checks exactly as in
run signoff-20, under their 'tool:' rows of ``signoff/pending``, so both rows stay::

    OPEN  equiv        5 of 6 items passed
            error registers: 24 of 10630 registers' next states are undecided: spare_egress_0_flop1, ...
    OPEN  constrained  17 of 19 items passed
            fail endpoints/func: 25 endpoints are unconstrained: u_egress.eg_data[1]$_DFF_P_/SI, ...
            fail endpoints/shift: 25 endpoints are unconstrained: ...

``make lp-make-sdc-check`` (the check as changed in commit 30ca2c6, in the router's timer) passes
at all eight figures, among them func SS setup at 43.09 ps against the flow's 43.1 ps, where the
earlier form of the check had failed (runs signoff-20 and signoff-24).

``signoff run signoff/dssm_lp.toml -j 4 --only faults`` caught all seven planted faults, each
failing its command as it must while the command passes on the clean copy, and failed only on
the pending row of ``handoff_sdc_uncertainty``, which nothing failed under any more::

    FAIL  faults       7 of 8 items passed
            fail pending/handoff_sdc_uncertainty: nothing fails under the pending row
            dssm_lp:faults:handoff_sdc_uncertainty: remove the row

The row was removed (commit aa1a073). ``make lp-register-changes-run`` (the sweep of every compare
point, commit 8c5db20) passes: 163 kept registers and 25 clock gates differ from release 1.1, each
with its reason in ``lp/register_changes.txt``.

Not run here: the whole sign-off of release 1.3 and its other own checks (drop-in comparison,
spare timing, advance and flag counts, final equivalence).
