signoff-11: make signoff from a fresh clone of the new RTL
===========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 7f95a92, with the lock folder beside it
and an empty HOME, in about 31 minutes. It rebuilt every stage from synthesis to the GDS, ran the
whole sign-off and then the project's own checks. The synthesized netlist and the final DEF equal
those of signoff-09 byte for byte (equal sha256), and every check passed, the record included::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: utilization
    PASS: slvt share
    PASS: clock gate share
    PASS: fanout
    PASS: floorplan and scan
    PASS: 11567 scan flops in 8 chains, written to build/nv/dssm.scandef and dssm.scanchains
    PASS: scan shift through 8 chains
    PASS: no control output unknown after reset
    idle power: 3.253 mW idle against 24.606 mW burst, 13.2% (at most 15%)

The not-applicable checks are the configuration's choices or the kit's, as in signoff-08. The two
open requirements (``signoff/pending`` rows compressed-loss and antennas-5) are not checks of the
command and do not show in its verdict.
