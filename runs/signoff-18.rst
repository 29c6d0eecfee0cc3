signoff-18: make signoff from a fresh clone of version 1.2
==========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ea468de, with the lock in a folder beside
it and an empty HOME. It rebuilt release 1.0 from synthesis to the GDS and its views and signed it
off, built release 1.1 through the ECO stages on that layout and signed it off, then built
``dssm_a5`` from its copy of the sources to the GDS and its views and signed it off, with the
project's own checks after each. It took 99 minutes::

    SIGNOFF PASS dssm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dssm_nr_trickle: 32 passed; not applicable: antenna, levels
    SIGNOFF FAIL dssm_a5 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Every own check passed on the three layouts. The three DEFs and netlists equal those of the
working copy byte for byte: release 1.0's and release 1.1's those of runs signoff-13, signoff-14
and signoff-16, and ``dssm_a5``'s that of run signoff-17.

Each of the six planted faults of ``dssm_a5`` failed without its fault::

    error antenna_memory_turned the command fails without the fault: make[3]: *** [a5/a5.mk:48: a5-make-floorplan-check] Error 1
    FAIL: no copy of the sources in build/a5/a5/src

``make signoff`` ran the derivative's sign-off from the derivative's own make, whose variables
(``BUILD=build/a5`` among them) reach every make below it. The sign-off's fault runs call ``make
a5-make-...`` in a copy of the project, which then looked for the sources in ``build/a5/a5``. Run
signoff-17 had called the sign-off command directly and passed the same faults. Commit 7b94650
runs the derivative's sign-off from the top make, as release 1.1's is run, and its own checks
from the derivative's make.

In the same clone, brought to commit 7b94650, ``make a5-signoff THREADS=8`` rebuilt nothing (every
stage's inputs were unchanged) and gave, in 49 minutes::

    SIGNOFF PASS dssm_a5: 31 passed; not applicable: frozen, antenna, levels

Every own check passed on the layout: utilization, SLVT share, clock-gate share, fanout, floorplan
and scan rules, clock reports, scan shift through 8 chains, four-state reset, idle power (9.0%),
the hand-off SDC, the models' arcs and the ports' clock domains.
