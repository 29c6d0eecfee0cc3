release-1.2: the release bars of dssm_a5
========================================

``signoff run signoff/dssm_a5.toml -j 8 --release --out build/a5/signoff-release`` ran on the
layout and views of run signoff-17, started at commit eada0a6 (later commits change only
documents and run records), in 41 minutes, beside a CI run on a clean clone. With ``--release``
nothing may stand open and the extra bench does not count, so run nr_trickle was left out of the
coverage and mutation bars. ``signoff/pending`` is empty, and the run passed every bar::

    PASS  rebuilt      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS dssm_a5: 31 passed; not applicable: frozen, antenna, levels

``report.json`` of the run gives the verdict PASS with ``release`` true. The record check compared
the run's figures with those that signoff-17 wrote into ``runs/signoff.csv``; they are equal (setup
+17.8 ps at SS, hold +6.4 ps at FF, die 56,642 um2, 38,147 cells from synthesis, latency 7,222
cycles with no spread, no antenna-symbol dropped). The mutation bar holds 30 of 30 mutants and 18
of 20 in control, and coverage is 99.2% of lines and 98.7% of branches, by the design's own bench
alone.
