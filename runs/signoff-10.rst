signoff-10: SIGNOFF PASS with the new RTL
==========================================

The whole sign-off ran with ``--record`` at commit fbedcdf, on the layout that ``make signoff``
built in signoff-09 (RTL 68571f3). Between the two commits only the testbench and documents
changed: run contract_breach now bounds GRID_WRITES_LOST after its first breach, which catches
the mutant that survived in signoff-09. The run renewed ``runs/signoff.csv`` (commit 69015a9)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: 30 of 30 caught, and 20 of 20 in control logic (two set aside by rule, each changing
only a RAM's idle pins or unused reads). Timing, IR and size equal signoff-09's, since the layout
is the same. ``record`` is not applicable in a run that writes the record.
