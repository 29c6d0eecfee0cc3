signoff-06: whole sign-off with the crossing entry renamed, recording the figures
===================================================================================

The layout of signoff-05 (RTL 155565b) was signed off again at commit 1c02cea, after the
snapshot crossing's entry had been renamed, with ``--record`` so that ``runs/signoff.csv`` got its
first row. Every check passed but one::

    SIGNOFF FAIL dssm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The failure was the open row for ``record`` itself::

    fail pending/*: nothing fails under the pending row dssm:record: remove the row
    note: 16 figures were written to runs/signoff.csv, not compared

The row was removed and the recorded figures committed (f781c1a). The figures equal signoff-05's:
setup slack 35.3 ps at SS, hold slack 7.9 ps at FF, 36,626 cells from synthesis, latency 6,192
cycles, antenna-symbol spacing 2,431 cycles, power 52.6 mW (macros by their Liberty and the
requirements' powers, an estimate). Mutants were 29 of 30 and 19 of 20, the survivors being the
two that bench run contract_breach catches since 1c1617b.
