signoff-13: make signoff from a fresh clone of release 1.0
==========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ab236f9 (release 1.0), with the lock
folder beside it and an empty HOME, in 34 min 38 s. It rebuilt every stage from synthesis to the
GDS and the hand-off views, ran the whole sign-off and then the project's own checks, and exited
with 0. The synthesized netlist and the final DEF equal those of signoff-12 byte for byte (equal
sha256), and every check of the command passed, the record, the committed views and the planted
faults included::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        36 of 36 items passed, 133 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  drc          3 of 3 items passed, 1184 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  faults       6 of 6 items passed, 214 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dssm: 31 passed; not applicable: frozen, antenna, levels

The not-applicable checks are the configuration's choices or the kit's: nothing is frozen, ASAP7
has no antenna rules, and no macro is a hardened block of this project. The figures equal
signoff-12's (setup +37.7 ps at SS, hold +6.9 ps at FF, IR 1.01% and 0.56%, 48.7 mW, latency
6,198 cycles, 37,766 cells from synthesis, die 49,942.7 um²).

The project's own checks, from the same run::

    utilization: cells 5968.0, taps 245.6, macros 19240.0 over core 48022.8 um2: 53.00%
    slvt: 1831 of 46199 cells, 4.0%
    clock gates: 10085 of 10536 flops, 95.7%
    fanout: 6574 flops under u_fft_pipe.*, 0 drive more than 32 loads
    PASS: floorplan and scan
    PASS: scan shift through 8 chains
    PASS: no control output unknown after reset
    idle power: 3.267 mW idle against 33.758 mW burst, 9.7% (at most 15%)
    PASS: func SS setup: 32.21 ps, flow 31.5 ps, at u_fft_pipe.u_stage5.sample_q[14]$_DFF_P_/D
    PASS: 886 port checks of the model within 0.5 ps of the flat netlist
    PASS: no port bit reaches or comes from registers of a clock other than its budget's

The worst paths are those of signoff-12: the transform's adder chains after the twiddle
multipliers at SS, and the grid memories' data inputs at FF. The release bars
(``signoff run --release``) on this build are in the record release-1.0.
