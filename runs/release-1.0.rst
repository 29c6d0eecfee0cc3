release-1.0: the release bars on the build of signoff-13
========================================================

``signoff run signoff/dssm.toml -j 8 --release`` ran on the build that ``make signoff`` had just
made in the fresh clone of commit ab236f9 (release 1.0, run signoff-13), in 24 min 50 s. With
``--release`` nothing may stand open and the extra benches do not count. ``signoff/pending`` is
empty and the configuration has no extra bench, and the run passed every bar::

    PASS  rebuilt      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS dssm: 31 passed; not applicable: frozen, antenna, levels

``report.json`` of the run gives the verdict PASS with ``release`` true. The not-applicable checks
are those of signoff-13.
