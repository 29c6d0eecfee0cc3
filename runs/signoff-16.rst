signoff-16: make signoff from a fresh clone gives SIGNOFF PASS for both releases
================================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 35808b8, with the lock in a folder beside
it and an empty HOME. It rebuilt release 1.0 from synthesis to the GDS and its views and signed it
off (``signoff-1.0``), then built release 1.1 from the patched sources through the ECO stages on
that routed layout, its views and its sign-off (``eco-signoff``), with the project's own checks
after each::

    SIGNOFF PASS dssm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dssm_nr_trickle: 32 passed; not applicable: antenna, levels

Under ``dssm`` the record, the committed views of release 1.0 and its six planted faults passed.
Under ``dssm_nr_trickle`` the ``frozen`` comparison with release 1.0's routed DEF, the ECO's
goals, the committed views of release 1.1, the planted fault that puts back release 1.0's RTL and
the record of run signoff-14 passed. Every own check passed on both layouts: utilization, SLVT
share, clock-gate share, fanout, floorplan and scan rules, clock reports, scan shift through 8
chains, four-state reset, idle power (9.7%), the hand-off SDC, the models' arcs and the ports'
clock domains.

Both DEFs and netlists equal those of the working copy byte for byte: release 1.0's those of runs
signoff-12 and signoff-13, release 1.1's that of run signoff-14. The run took 67 minutes.

Run signoff-15 had stopped at the ECO's first stage in a clone of the commit before the fix. In
that clone, after the fix, ``make eco-signoff THREADS=8`` also gave SIGNOFF PASS under
``dssm_nr_trickle`` and passed every own check.
