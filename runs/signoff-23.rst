signoff-23: make signoff from a clean clone with release 1.3 in it
==================================================================

``make signoff THREADS=8`` ran on 2026-12-22 in a fresh clone of commit 5e37888, with the lock in
a folder beside it and an empty HOME, while CI (run ci-04) and layout trials of run lp-route-02
ran beside it for part of the time. It rebuilt release 1.0 from synthesis to the GDS and its views
and signed it off, built release 1.1 through the ECO stages on that layout, built ``dssm_a5``
from its copy of the sources, and built release 1.3 from its copy of the sources (layout 9 of run
lp-route-02, the candidate at that commit), each signed off with the project's own checks after
it. The make ended with status 2 after 7,140 s (119 minutes), because release 1.3's own checks
fail::

    SIGNOFF PASS dssm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dssm_nr_trickle: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dssm_a5: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF OPEN dssm_lp (not signed off): 29 passed; open: equiv, constrained, faults; not applicable: antenna, levels

For releases 1.0, 1.1 and 1.2 every own check passed, their ``rebuilt`` items (the committed text
views against the rebuilt ones) passed, their planted faults failed their checks as they should
(6 of 6, 1 of 1, 6 of 6), and their figures were within tolerance of the recorded runs (record 24,
24 and 27 items). The final DEF and netlist of each of the three layouts, and release 1.0's routed
SPEF, equal byte for byte those of the working copy built on 2026-12-22 by the flow of commit
d17cdeb (md5 compared), which equal the builds of commit 14f1514; the flow of this commit changed
the eco stage for drop-in levels only.

Release 1.3 (layout 9): SIGNOFF OPEN with the three items that ``signoff/pending`` lists, and
figures within tolerance of run signoff-20 (record 25 of 25): power 45.455 mW, setup +53.1 ps,
hold +12.2 ps. Its own checks passed but for two that fail, as listed in the open items:

    FAIL: func SS setup: 49.08 ps, flow 43.1 ps, at u_fft_pipe.u_stage5.sample_q[16]$_DFF_P_/D
    FAIL: SS: 208 misses of the drop-in rule (5.0 ps) over 878 port arcs and 2 clocks
    FAIL: FF: 111 misses of the drop-in rule (5.0 ps) over 878 port arcs and 2 clocks

The drop-in figures equal those of layout 9 in the working copy, so the layout rebuilt the same
way from a clean clone. Passing, among others: utilization, SLVT share 3.7% (1,680 of 44,898
cells), clock-gate share 95.8%, fanout, floorplan and scan, scan shift through 8 chains, four-state
reset, idle power 11.9% (3.620 of 30.395 mW), the other seven figures of the SDC check, the
advance count, the owner-flag lookups, the register changes against release 1.1 (every change
with its reason), the spares' shift timing at SS and FF and its planted fault, and the final
netlist's equivalence with the RTL (EQUIVALENT).

Release 1.3 was then replaced by layout 12 (run lp-route-02); its whole sign-off is run
signoff-24.
