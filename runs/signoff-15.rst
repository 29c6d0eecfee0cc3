signoff-15: make signoff from a fresh clone, stopped at the ECO's first stage
=============================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit b3d17f6, with the lock in a folder beside
it and an empty HOME. Its first half, ``signoff-1.0``, rebuilt release 1.0 from synthesis to the
GDS and the views and gave SIGNOFF PASS with 31 checks, and every own check passed, in 37 minutes.
The netlist and the DEF equal those of runs signoff-12 and signoff-13 byte for byte::

    SIGNOFF PASS dssm: 31 passed; not applicable: frozen, antenna, levels
    PASS: idle power
    PASS: 886 port checks of the model within 0.5 ps of the flat netlist

The second half, ``eco-signoff``, stopped at once::

    make[1]: *** No rule to make target 'build/eco/synth/dssm.v', needed by 'build/eco/flow/changes.sum'.  Stop.

``eco-views`` depended on the ECO's layout stages alone, whose first stage takes the patched
netlist as a file that only ``eco-synth`` makes. In the working copy that netlist was already
built, so the gap did not show. ``eco-views`` now depends on ``eco-final``, which synthesizes the
patched copy first (commit 35808b8), and run signoff-16 repeats the whole target from a fresh
clone of that commit.
