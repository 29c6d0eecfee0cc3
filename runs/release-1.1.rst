release-1.1: the release bars of the ECO configuration
======================================================

``signoff run signoff/dssm_nr_trickle.toml -j 6 --release --out build/eco/release-1.1`` ran on
the ECO layout and views of run signoff-14, started at commit b3d17f6 (later commits change only
documents, run records and the ECO's make rules), in 29 minutes. With ``--release`` nothing may
stand open and the extra benches do not count, so run nr_trickle was left out of the coverage
and mutation bars. ``signoff/pending`` is empty, and the run passed every bar::

    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS dssm_nr_trickle: 32 passed; not applicable: antenna, levels

``report.json`` of the run gives the verdict PASS with ``release`` true. The record check compared
the run's figures with those that signoff-14 wrote into ``runs/signoff.csv``.
