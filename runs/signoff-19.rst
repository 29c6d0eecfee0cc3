signoff-19: make signoff from a fresh clone of version 1.2, in one run
======================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 63533b5 (which holds the fix of
commit 7b94650 for the derivative's fault runs), with the lock in a folder beside it and an empty
HOME. It rebuilt release 1.0 from synthesis to the GDS and its views and signed it off, built
release 1.1 through the ECO stages on that layout and signed it off, then built ``dssm_a5`` from
its copy of the sources to the GDS and its views and signed it off, with the project's own checks
after each. The make ended with status 0 after 7,015 s (117 minutes)::

    SIGNOFF PASS dssm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dssm_nr_trickle: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dssm_a5: 31 passed; not applicable: frozen, antenna, levels

Each of the six planted faults of ``dssm_a5`` made its check fail as it should (``faults 6 of 6
items passed``, 714 s), and its 27 recorded figures equal those that signoff-17 wrote into
``runs/signoff.csv`` within their tolerances (``record 27 of 27``). Every own check passed on each of the three layouts:
utilization at the start, SLVT share, clock-gate share, fanout, floorplan and scan rules, clock
reports, scan shift through 8 chains, four-state reset, idle power, the hand-off SDC against the
flow, the models' port arcs against the flat netlist and the ports' clock domains. Excerpt for
``dssm_a5``::

    utilization: cells 6044.1, taps 268.5, macros 22627.0 over core 54596.3 um2: 53.01%
    slvt: 2207 of 46311 cells, 4.8%
    clock gates: 10245 of 10706 flops, 95.7%
    channel between sample and grid memories: 49.220 um, needs 12.100 um: 2 x 4.050 um of facing bands and 4.000 um for the pipeline input
    PASS: scan shift through 8 chains
    PASS: no control output unknown after reset
    idle power: 2.988 mW idle against 33.216 mW burst, 9.0% (at most 15%)
    PASS: 890 port checks of the model within 0.5 ps of the flat netlist

Idle power was 9.7% for both four-antenna layouts. The final DEF and netlist of each of the three
layouts equal those of the working copy byte for byte (md5 compared), which hold release 1.0's
and release 1.1's layouts of runs signoff-13 and signoff-14 and ``dssm_a5``'s of run
signoff-17. The sign-off figures of ``dssm_a5`` equal signoff-17's (setup +17.8 ps at SS, hold
+6.4 ps at FF, 55.7 mW, IR 0.80%, 46,528 placed cells).

Run signoff-18 (99 minutes) was shorter because the derivative's fault runs stopped at once;
here they took 714 s.
