ci-03: CI with release 1.3's checks
===================================

``.ci/run`` ran on clean clones with an empty HOME and no other run on the machine, three parts
at a time at 5 threads (``make -k -j 3 --output-sync=target ci THREADS=5``).

- Commit e1e546b (run ci-02): passed in 641 s, with ``make lp-ci`` in ``make ci``: the function
  checks of ``signoff/dssm_lp.toml`` with mutants and coverage, release 1.3's flow through global
  placement with the spares stitched, its checks, equivalence and early sign-off, and the
  advance count.
- Commit e6c4457 (run ci-03): passed in 640 s with the owner-flag check added.

Before them, a clone of commit c8aff5d (at 2 threads a part, beside a sign-off run) failed in
``lp-ci-flow``: the flow check and the early sign-off found the scan inputs that only the spare
flip-flops drive unconstrained (review table, DR70). The flow check now sets those endpoints apart
by name, and ``signoff/pending`` holds the early run's own row, so that run gives SIGNOFF PARTIAL
with constrained open.

The log of run ci-03 holds no FAIL line outside the planted faults' expected failures, every
sign-off run in it ends with SIGNOFF PARTIAL, and its three equivalence runs end with the verdict
EQUIVALENT.

Run ci-04: a clean clone of commit 5e37888 with an empty HOME passed in 715 s, three parts at a
time at 5 threads, while ``make signoff`` at 8 threads (run signoff-23) ran beside it, so the
time is not that of CI alone. Its log holds no FAIL line, every sign-off run in it ends with
SIGNOFF PARTIAL, and its three equivalence runs end with EQUIVALENT. The commits after it change
the eco stage, which CI does not run, and documents.

Run ci-05: a clean clone of commit 5436cf1 with an empty HOME passed in 618 s (10 min 18 s),
three parts at a time at 5 threads, with nothing else running. Its log holds no FAIL line, every
sign-off run in it ends with SIGNOFF PARTIAL, and its three equivalence runs end with EQUIVALENT.
