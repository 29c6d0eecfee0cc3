release-1.4: the release bars of both levels
============================================

dssm
----

``signoff run signoff/dssm_r14.toml -j 8 --release --out build/r14/signoff-release`` ran on
2026-12-23 in the working copy at commit aa1a073, on the layout of run signoff-26 (commit
6c72017, ``make r14-layout``) and its views, which ``make r14-views`` had just built again
byte-equal to ``views/1.4/``; later commits change only documents and run records. It took 56
minutes. With ``--release`` nothing may stand open and the extra benches do not count, so runs
nr_trickle, nr_pause and section_order were left out of the bench, coverage and mutation bars;
the last two still ran, on release 1.1's RTL, in the faults ``release_1_1_rtl_pause`` and
``release_1_1_rtl_section_order``, which failed them as they must. ``signoff/pending`` holds rows
of release 1.3 only, and the run passed every bar::

    PASS  rebuilt      7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS dssm_r14: 32 passed; not applicable: antenna, levels

``report.json`` of the run gives the verdict PASS with ``release`` true. The record check compared
the run's figures with those of signoff-26 in ``runs/signoff.csv``; they are equal (setup +51.8 ps
at SS, hold +7.1 ps at FF, 48.48 mW, 37,780 cells from synthesis, die 49,943 um2). The mutation bar
holds 30 of 30 mutants and 18 of 20 in control, and coverage is 99.2% of lines and 98.6% of
branches, by the twelve runs of the design's own bench.

dssm_a5
-------

``signoff run signoff/dssm_a5.toml -j 8 --release --out build/a5/signoff-release`` ran next, at
commit 6c5e0ca (a run record more; the working copy held edits of the README and release
notes only), on the layout of run signoff-27 (commit 77e4746, ``make a5-layout``) and its
views, which ``make a5-views`` had just built again byte-equal to ``views/1.4/``. It took 71
minutes, beside CI run ci-07. The extra benches (nr_trickle, nr_pause, section_order) did not
count, and this configuration has no fault that runs them on release 1.1's RTL, so at this level
the repairs' runs were not run by this run; they passed in run signoff-27. The run passed every
bar::

    PASS  rebuilt      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS dssm_a5: 31 passed; not applicable: frozen, antenna, levels

``report.json`` gives the verdict PASS with ``release`` true. The record check compared the
figures with those of signoff-27; they are equal (setup +40.9 ps at SS, hold +9.8 ps at FF,
55.67 mW, 38,126 cells from synthesis, die 56,642 um2, latency 7,222 cycles). The mutation bar
holds 30 of 30 mutants and 18 of 20 in control, and coverage is 99.2% of lines and 98.8% of
branches.

First run of dssm
-----------------

A first ``--release`` run of ``signoff/dssm_r14.toml`` at commit edd3d96 (at 6 threads, 55 minutes) failed only its faults
check: in the copies of the project, which lack the layout databases, the clean runs of the SDC
and arc checks rebuilt the abstract, because the fresh checkout's scripts were newer than the
views, and stopped on the missing ``6_final.odb`` (faults ``handoff_sdc_uncertainty`` and
``model_arcs_unset``, "the command fails without the fault"). Commit a187b85 makes the views
depend on a digest of their inputs' content, as the layout stages do.
