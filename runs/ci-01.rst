ci-01: CI timed alone, one part after another and three at a time
===================================================================

``.ci/run`` ran on clean clones with an empty HOME, with no other run on the machine (15 cores).

- Commit 63533b5, whose ``.ci/run`` calls ``make -k ci THREADS=8``: passed in 1,566 s (26 min
  6 s). The three levels' function checks (lock, design, bench, coverage, mutants) took 359 s
  (``dssm``), 401 s (``dssm_nr_trickle``) and 404 s (``dssm_a5``), most of it in the mutants; the
  two early sign-off runs took 116 s and 109 s.
- In that clone, ``make a5-bench THREADS=8`` again, timed: 7 min 37 s of wall time for 1,706 s of
  user time, 382% of a core on average. The function checks leave half of eight threads idle.
- The parts of ``make ci`` (``bench``, ``bench-antennas``, ``ci-flow``, ``eco-ci``, ``a5-ci``)
  write into different folders (``build/``, ``build/eco``, ``build/eco-v1.0``, ``build/a5`` and
  each sign-off run's own ``--out``), so commit 5515284 runs them three at a time:
  ``make -k -j 3 --output-sync=target ci THREADS=5``. Its tree passed in 774 s (12 min 54 s).

The two logs hold the same 64 result lines (the own checks' PASS lines, each sign-off run's verdict
and check lines, the bench at three antennas, the nr_trickle runs that must fail on release 1.0),
compared sorted with the times taken out. Neither log holds a FAIL line, and in each both
equivalence runs ended with the verdict EQUIVALENT.
