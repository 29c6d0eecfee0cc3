a5-route-01: clock tree, routing and sign-off try of the five-antenna derivative
================================================================================

The clock tree, routing, repair, final and GDS stages on the placement of a5-place-01 (commit
1517770, ``make a5-make-final``), the hand-off views (``make a5-views``), then the sign-off timing
and layout groups alone::

    signoff run signoff/dssm_a5.toml --only timing,layout -j 8 --out build/a5/signoff-try

The flow ran from the floorplan to the GDS in 4 minutes 14 s at 8 threads, and a second run gave
the same 3_3_place.def and 6_final.def. The routed layout met setup and hold at every corner in
both modes, sign-off passed all 14 checks it ran, and no setting was changed for a second run.

Results
-------

The sign-off figures at four antennas are route-08's. The others come from release 1.0's flow
rerun into a scratch folder, which reproduced route-08 (the same placement DEF, 6,090 hold cells,
864 of them at macro inputs, and the same routed slack).

========================================== ======== ===========
Figure                                     route-08 a5-route-01
========================================== ======== ===========
Setup WNS, func SS, sign-off (ps)          +37.7    +45.7
Hold WNS, FF, sign-off (ps)                +6.9     +5.4
Setup WNS, func SS, the flow's routed (ps) +31.5    +40.9
Hold WNS, FF, the flow's routed (ps)       +9.2     +6.1
TNS (ps)                                   0.0      0.0
Setup WNS after the tree (ps)              +23.8    +29.7
Hold WNS, FF, on global routes (ps)        +0.5     -0.5
Global route usage                         7.26%    6.03%
Global route overflow                      0        0
Router violations (first pass, final)      2,822, 0 2,899, 0
core_clk sinks                             10,377   10,544
core_clk latency at SS, mean (ps)          267.2    257.7
core_clk skew at SS (ps)                   28.0     22.6
Clock buffers (core_clk, fab_clk)          782, 45  924, 35
Hold cells                                 6,090    6,291
Hold cells at macro inputs                 864      1,051
Cells                                      46,199   46,626
Standard cell area (um2)                   7,686    7,781
Utilization, final                         56.07%   55.71%
Die (um2)                                  49,943   56,628
========================================== ======== ===========

Cells are the logic cells of the routed DEF, without macros, taps, fill and tie cells, and the
area is the flow's design area less the macros, taps included. Sign-off counted 46,843 placed
cells with 7,512.8 um\ :sup:`2`.

Global routing of the tree's layout found 2,245 tracks of overflow on its first routes and none
after them. Its tightest spot is again over ``u_dl256`` and ``u_dl128``::

    [INFO GRT-9011] Tightest area (163.0, 204.1) (165.3, 206.3) um: 109% of what detailed routing can fill; 0.0% of the die is above 100%.

The repair on global routes added 2,190 hold buffers (2,249 at four) and raised the hold WNS at FF
to +8.6 ps. The detailed route ended with no violation after six iterations, and the repair stage
on the extracted layout found no negative slack and left the layout as routed.

Setup
-----

The transform still limits the clock. Sign-off's worst path at SS is a carry chain in stage 10 from
the two-sample delay line, whose clock gate launches it 20 ps after the mean::

    0.045745 ns  u_fft_pipe.u_dl2.taps_q[0][16]$_DFF_P_/QN to u_fft_pipe.u_stage10.sample_q[30]$_DFF_P_/D

Worst setup at SS between the units around the memories (``make path-groups``, the flow's
parasitics):

====================================== ======== ========
Paths                                  four, ps five, ps
====================================== ======== ========
transform                              32.2     41.0
NR ingest                              89.2     95.7
registers to egress                    138.2    131.1
feed queue into stage 1                146.8    365.6
ingress to the sample pin registers    232.1    277.1
grid read data to the feed queue       398.8    414.7
sample read data to the feed queue     481.3    443.8
grid read data to egress               426.6    599.5
write stream to the grid pin registers 479.6    446.4
====================================== ======== ========

The inverse read from the grid memories to the pipeline input keeps 414.7 ps. The feed queue
stands at x 59 to 94 um, north of ``u_sample1`` and ``u_sample2`` and in the west of the channel,
stage 1 north of it at x 80 to 87 um, and the ``u_grid0`` wrapper in the channel (x 89 to 130 um).
Egress placed in the channel too (x 66 to 126 um), and its port path from ``eg_ready`` to
``fill[3]`` keeps 85.1 ps, against 46.5 ps at four antennas (both with the flow's parasitics).

Hold at the memory inputs
-------------------------

``make a5-make-macro-inputs`` on the routed layout, at FF with the flow's parasitics:

============= ====== ========== =========== ======= ===============
Memory        Inputs Hold cells Cells/input Hold ps Deepest cell um
============= ====== ========== =========== ======= ===============
``u_sample0`` 52     53         1.02        6.2     1.5
``u_sample1`` 52     94         1.81        15.9    1.6
``u_sample2`` 52     111        2.13        18.1    1.8
``u_grid0``   52     59         1.13        13.6    1.6
``u_grid1``   52     36         0.69        9.3     1.4
``u_grid2``   52     77         1.48        10.1    1.6
============= ====== ========== =========== ======= ===============

Every hold cell of the 2048x39 memories stands within 1.8 um of its pin edge, inside the 4.05 um
bands. Setup at these inputs is 519 ps or more at SS. The block's worst hold is again at a memory
input, ``u_sample0``'s ``wd_in[14]``, with no hold cell in front of it::

    0.0054 ns  u_memory_bank.u_sample0.write_data_q[14] | u_memory_bank.u_sample0.u_macro (wd_in[14])   (sign-off, FF)
    6.1 ps     the same path in the flow's routed report

As at four antennas, the macro's clock comes from its macro gate 22 ps after the pin register's,
on branches that part after the fourth buffer of the tree. On global routes the path was above the
design's worst of +8.6 ps, so the repair margin of 5 ps did not reach it; route-07 showed at four
antennas that a larger margin does not reach such paths either. It was left at +5.4 ps, 1.5 ps
less than at four.

Sign-off's timing and layout groups
-----------------------------------

=================== =====================================================================
Check               Result
=================== =====================================================================
placement           PASS, 4 items
grid                PASS, 7 items
macros              PASS, 19 items
routing             PASS, 6 items, no router violation
antenna             N/A, the kit has no antenna rules
power               PASS, 55.7 mW on the workload (macros 29.7 mW), an estimate
ir                  PASS, VDD 0.676% (4.73 mV), VSS 0.773% (5.41 mV), at most 3%
corners, parasitics PASS
slack               PASS, 36 items, setup +45.7 ps (SS), hold +5.4 ps (FF)
clocks              PASS, latency 258.0 ps, skew 22.2 ps, port skew 11.8 ps, slew 24.6 ps
electrical          PASS, 13 items
sdc, constrained    PASS
exceptions          PASS
=================== =====================================================================

The drop was read with the macros' 11.4 mW as the limits give them (six 2048x39 at 1.5 mW and
four others at 0.6 mW) and ideal supplies at the M9 pins. Its worst point is a clock leaf buffer
in the egress strip at (211.2, 154.7) um.

The project's own checks
------------------------

============================= =======================================================================
Target (``make a5-make-...``) Result
============================= =======================================================================
final-checks                  PASS: utilization 53.00%, SLVT 3.2% of 46,626 cells, clock gates 95.7%,
                              fanout, floorplan and scan, clock report (SS and FF), 6,291 hold cells
floorplan-check               PASS, channel 49.166 um against 12.100 um
scan-check                    PASS, chains 0 to 5 with 1,506 flops, chain 6 with 1,501, chain 7
                              (fab_clk) with 151, 10,688 in all, each shifted without error
reset-x-check                 PASS, no control output unknown after reset
idle-power                    PASS with the burst window at cycle 24,600: 3.111 mW against
                              33.392 mW, 9.3% (at most 15%)
sdc-check                     PASS in both modes at both corners, within 0.4 ps of the flow
arc-check                     PASS, 890 port checks within 0.5 ps at SS and at FF
domain-check                  PASS
views (``make a5-views``)     PASS, the LEF against the final DEF and every view's ports
check-faults                  every check failed on its bad input, the channel check included
ci-flow (``make a5-ci-flow``) PASS: flow check, SLVT and clock gate shares, equivalence of the
                              stitched netlist with the RTL (EQUIVALENT, exit 0), early sign-off
                              (5 checks), floorplan and scan
============================= =======================================================================

``idle-power`` first failed with the four-antenna window::

    window burst: cycles 22500 to 24500, from 19980000
    window burst: 0 samples in, 0 samples out, until 21756000
    ERROR: build/a5/src/tb/power_tb.sv:44: burst window 22500..24500 has no egress

In the workload on the RTL the first egress of symbol 1 comes at cycle 26,347 at five antennas
and at 24,227 at four (release 1.0's RTL), so the window was moved to start 1,747 cycles before it, as the
four-antenna window starts 1,727 cycles before its own. ``a5/a5.mk`` passes ``burst_START=24600``.

Not run: the rest of sign-off (function and logic groups, DRC, LVS, rebuilt views, levels, goals,
faults, record), the gate-level benches of sign-off and the sign-off fault runs. The views are not
committed.

.. image:: ../doc/images/layout_a5.png
   :width: 60%

The routed layout of ``dssm_a5``, as written by ``make a5-readme-image``.
