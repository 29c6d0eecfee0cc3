signoff-21: release 1.3's whole sign-off with its open rows
===========================================================

``signoff run signoff/dssm_lp.toml -j 8`` on 2026-12-22 at commit ab8b79d, on the layout of run
signoff-20 rebuilt by ``make lp-views`` at 8 threads from the floorplan on, whose text views equal
``views/1.3`` byte for byte. The verdict was SIGNOFF OPEN: 29 checks passed, and the three that
fail are on ``signoff/pending``. The fault drop_in_arc_raised, changed after run signoff-20, now
passes the faults check, and the record check found every figure within 2% of run signoff-20's.

.. code-block:: text

   OPEN  constrained  17 of 19 items passed
   OPEN  equiv        5 of 6 items passed
         error registers: 24 of 10630 registers' next states are undecided: spare_egress_0_flop1, ...
   OPEN  faults       6 of 7 items passed
         error handoff_sdc_uncertainty: the command fails without the fault
   PASS  record       25 of 25 items passed
   SIGNOFF OPEN dssm_lp (not signed off): 29 passed; open: equiv, constrained, faults

The figures are those of run signoff-20: power 45.477 mW, setup +53.1 ps, hold +12.2 ps. The
project's own checks were not run again on this build; they ran on the same layout in run
signoff-20, where the drop-in comparison and the SDC check fail.
