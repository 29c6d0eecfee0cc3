route-05: first route with sample and grid memories
===================================================

The clock trees, routing and final stage on the placement of place-08 (RTL 318f74a), then the
sign-off timing group alone (``signoff run signoff/dssm.toml --only timing``). Global routing
ended with no overflow (7.16% of the tracks in use) and the detailed route with no violation
after eight iterations (2,859 markers after the first). Wire length 309,573 um.

=========================== ======== ======== ========= ========= ========
Figure                       placed   tree     global    repaired  routed
=========================== ======== ======== ========= ========= ========
Setup WNS, func SS (ps)        42.3      6.4       5.4      21.0     29.8
Hold WNS, func FF (ps)            .      9.4      -8.4       8.9      8.4
Overflow (tracks)                 1        .         0         0        0
=========================== ======== ======== ========= ========= ========

Sign-off read +37.1 ps of setup at SS and +8.5 ps of hold at FF, and every other item of the
timing group passed in both modes (setup at FF +259 ps, shift setup +688 ps). The worst setup path
is again the transform, ``u_fft_pipe.u_twiddle4.rows_re3_q[2][23]`` to
``u_fft_pipe.u_stage9.sample_q[30]``. The worst hold path is a shift path between two write lanes
of the ``u_dl512`` wrapper, and the worst hold at a macro input is 11.1 ps at ``u_grid0``
(``wd_in[29]``).

The clock tree
--------------

The tree builder made a deeper tree than for signoff-09, with the same settings:

============================== ============= ============
Figure                          signoff-09    route-05
============================== ============= ============
core_clk sinks                   11,423        10,317
clock buffers                    915           1,233
path depth (buffers)             8 to 11       11 to 13
latency at SS, mean (ps)         267.6         325.3
buffers before the clock gates   243           425
hold cells                       6,251         7,126
============================== ============= ============

The ungated sinks end 11 to 13 buffers deep against 8 to 10 before, so the part of the tree
above the clock gates holds 425 buffers against 243. The subtrees of ``u_dl32`` and ``u_dl16``
(1,536 flops in a column 100 um tall in the east strip) are three buffers deep, and the builder
pads the other branches to match. The ungated buffers toggle in every cycle, so the idle
power of the standard cells rose from 3.05 to 3.82 mW. The floorplan alone does not cause it:
the next placement, on a slightly changed RTL in the same floorplan (route-06), got a tree 8 to 9
buffers deep with 259 ungated buffers. So no setting was changed for it, and the tree depth is
read at each run.

Idle power
----------

``make idle-power`` failed on this layout::

    window burst: cycles 27000 to 29000, from 23976000
    window burst: 2000 samples in, 1349 samples out, until 25752000
    idle power: 3.824 mW idle against 8.566 mW burst, 44.6% (at most 15%)
    FAIL: idle power is 44.6% of burst power, above 15%

The burst window at cycle 27,000 was chosen for the old schedule, in which the frames of symbol 1
ran until about cycle 30,000. With inverse frames back to back they now end near cycle 26,300,
so the window holds only egress. With the window at cycle 22,500 (``burst_START=22500``), in the
inverse frames of symbol 1, the check passed at 10.9% (3.824 mW against 35.105 mW). The default
window in the Makefile still needs to move with the schedule. It was left as it is, and the
figure is not a sign-off result.

Not run here: the rest of sign-off (IR drop, DRC, LVS, equivalence, the netlist checks), which the
whole sign-off covers.
