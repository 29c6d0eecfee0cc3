signoff-08: make signoff from a fresh clone
============================================

``make signoff THREADS=8`` ran in a fresh clone of commit 9a2599c, with the lock folder beside
it and an empty HOME, in 24 min 59 s. It rebuilt every stage from synthesis to the GDS, ran the
whole sign-off and then the project's own checks. The synthesized netlist and the final DEF are
byte for byte those of signoff-05 and signoff-07 (equal sha256), so the flow repeats exactly at
a fixed thread count. Every check passed::

    SIGNOFF PASS dssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    utilization: cells 5824.5, taps 244.9, macros 19240.0 over core 47772.5 um2: 52.98%
    slvt: 1267 of 44605 cells, 2.8%
    clock gates: 9912 of 10354 flops, 95.7%
    fanout: 6587 flops under u_fft_pipe.*, 0 drive more than 32 loads
    PASS: floorplan and scan
    PASS: 10340 scan flops in 8 chains, written to build/nv/dssm.scandef and dssm.scanchains
    PASS: scan shift through 8 chains
    PASS: no control output unknown after reset
    idle power: 3.052 mW idle against 24.064 mW burst, 12.7% (at most 15%)

The figures equal signoff-07's and lie within the recorded ones of ``runs/signoff.csv`` (the
record check passed 18 of 18). The not-applicable checks are the configuration's choices or the
kit's: nothing is frozen, ASAP7 has no antenna rules, no view is committed for comparison, the
block has no hardened sub-block, and no project fault is listed.
