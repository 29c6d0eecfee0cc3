a5-place-01: floorplan and placement of the five-antenna derivative
===================================================================

The first layout of ``dssm_a5``, the sources of release 1.1 at ``ANTENNAS`` = 5 with the top
renamed, on commit 1517770. Synthesis gave 38,006 cells, 10,703 of them registers, with
6,033.9 um\ :sup:`2` of standard cells and 22,627.0 um\ :sup:`2` in ten macros. The floorplan
script sizes the core from this netlist as at four antennas, for 53% utilization and 1.2 to 1:
213.246 x 255.960 um (54,582.4 um\ :sup:`2`) with 268.5 um\ :sup:`2` of taps, and a die of
217.566 x 260.280 um (56,628 um\ :sup:`2`, at most 59,000).

The channel
-----------

With one pin band of 20 um for every macro, the floorplan stage stopped::

    Error: floorplan.tcl, 188 floorplan: the channel between sample and grid memories is only 16.29400000000001 um wide

The ingress and egress strips (18 and 16 um) and six 2048x39 macros (6 x 20.33 um) leave
57.266 um of the core width. At five antennas ``u_sample2`` (MY) and ``u_grid0`` (R0) both face
the channel, so it must hold two bands besides the pipeline input, and each of the two mirrored
pairs needs a band of its own. The 20 um band was sized for ``u_dl512``, whose 264 inputs lie on
24.5 um of edge. A 2048x39 has 52 inputs besides ``clk``, spread over 94.4 um of its 166.6 um
edge (y 70.3 to 164.7 um), with its 39 outputs below them.

Before any band was narrowed, the hold at the memory inputs was measured at four antennas, on
release 1.0's flow rerun into a scratch folder (``make FLOW_DIR=build/flow-check``, whose
2_1_floorplan.def and 3_3_place.def are byte for byte those of release 1.0) with
``make macro-inputs``, at FF with the flow's parasitics:

============= ====== ========== =========== ======= ===============
Memory        Inputs Hold cells Cells/input Hold ps Deepest cell um
============= ====== ========== =========== ======= ===============
``u_sample0`` 52     67         1.29        15.4    1.5
``u_sample1`` 52     61         1.17        14.1    1.6
``u_grid0``   52     63         1.21        13.9    1.6
``u_grid1``   52     84         1.62        18.0    1.6
``u_grid2``   52     76         1.46        9.8     1.8
============= ====== ========== =========== ======= ===============

No hold cell stood more than 1.8 um from the pin edge, so 18 um of each 20 um band stayed empty.
Sign-off read 6.9 ps at ``u_grid2`` (``wd_in[16]``) on this layout (route-08).

Band depth
----------

The band of the 2048x39 memories is sized the way the specification sizes the band of
``u_dl512``, for the inputs of a mirrored pair:

============================================ ====================
Item                                         Value
============================================ ====================
inputs facing a shared band                  2 x 52 = 104
pin register (SDFHx1) and inverter per input 0.365 + 0.044 um2
five hold cells (HB4xp67) per input          5 x 0.102 um2
area per input                               0.918 um2
area of the pair                             95.5 um2
depth over the 94.4 um of input pins, full   1.01 um
depth at half density                        2.02 um
two halos of 1 um                            2.00 um
band (gap between the pair)                  4.02 um, 4.05 um set
============================================ ====================

Five hold cells an input is three times what the flow placed at four antennas, and the largest
hold cell is assumed. The pin registers are counted although the overlapping blockages of a
shared band keep them at its edge. In a shared gap the two blockages always cover the gap, so a
wider band would only stand empty, and the rest of the width goes to the channel, where logic can
stand.

The floorplan script now takes the band of the 2048x39 memories from ``memory_band`` and keeps
``pin_band`` (20 um) for the delay lines. The channel must hold the bands that face it and
``input_width`` (4 um, about what four antennas leave beside the band of ``u_grid0``). Both are
set in ``flow/settings.tcl`` to today's values, and ``a5/settings.tcl`` sets ``memory_band`` to
4.05 um. The floorplan prints the channel, and ``floorplan_check`` reports it and fails under
what the settings need::

    channel between the groups 49.166 um, needs 12.100 um: 2 x 4.050 um of facing bands and 4.000 um for the pipeline input

==================== ====== ================== =============================================
Column, west to east Orient x (um)             Role
==================== ====== ================== =============================================
ingress strip               2.160 to 20.160    LTE and NR ingest under the west ports
``u_sample0``        MY     20.160 to 40.490   pins east
shared band                 40.490 to 44.540   hold cells of ``u_sample0`` and ``u_sample1``
``u_sample1``        R0     44.540 to 64.870   pins west
``u_sample2``        MY     64.870 to 85.200   pins east, back to back with ``u_sample1``
channel                     85.200 to 134.366  two 4.05 um bands, 41.066 um free
``u_grid0``          R0     134.366 to 154.696 pins west
``u_grid1``          MY     154.696 to 175.026 pins east
shared band                 175.026 to 179.076 hold cells of ``u_grid1`` and ``u_grid2``
``u_grid2``          R0     179.076 to 199.406 pins west
egress strip                199.406 to 215.406 under the east ports
==================== ====== ================== =============================================

The six memories stand flush with the south core edge (y 2.160 to 168.760 um), upright. The delay
lines keep their 20 um bands along the north edge: ``u_dl512`` at x 109.436 to 142.686 um,
``u_dl256`` over ``u_dl128`` at x 162.686 to 171.046 um (``u_dl128`` 24.8 um above the memories)
and ``u_dl64`` at x 191.046 to 199.406 um. The rows of a shared band are 2.0 um long and get a tap
at each end. The power grid found all ten macros by their masters, as at four antennas.

Placement
---------

======================================== ================= =================
Figure                                   release 1.0, four a5-place-01
======================================== ================= =================
Core (um)                                200.070 x 240.030 213.246 x 255.960
Die (um2)                                49,943            56,628
Utilization at the start                 53.00%            53.00%
Pin band of the 2048x39 memories (um)    20                4.05
Channel between the groups (um)          24.420            49.166
Setup WNS, SS, placed (ps)               42.0              59.3
Hold WNS, ideal clocks (ps)              -7.5              -7.4
Global route usage                       6.95%             5.73%
Overflow after the third extra iteration 3 tracks          1 track
Overflow at the end                      0                 0
Tightest spot                            119%              107%
Cells (placed)                           39,167            39,283
Design area (um2), utilization           26,382, 54.9%     29,861, 54.7%
======================================== ================= =================

The worst placed paths are the transform's, with one in NR ingest::

    59.3  u_fft_pipe.u_dl1.taps_q[0][16] -> u_fft_pipe.u_dl1.taps_q[0][19]
    59.3  u_nr_ingest.u_parser.section_read -> u_nr_ingest.u_stream.u_expand.amount1[1]
    60.3  u_fft_pipe.u_stage5.sample_q[18] -> u_fft_pipe.u_dl32.taps_q[31][26]

Worst placed slack under each unit (``make units`` and ``make a5-make-units``):

============= ======== ========
Unit          four, ps five, ps
============= ======== ========
u_fft_pipe    27.3     51.2
u_nr_ingest   79.0     56.4
u_re_owner    67.5     63.5
u_egress      103.8    68.5
u_lte_ingress 195.5    79.8
u_regs        82.9     100.8
u_memory_bank 165.7    173.0
u_sequencer   93.3     170.5
============= ======== ========

Nothing fails. The ingress unit's worst path is its antenna count (``antenna_q[0]`` to
``symbol_done``), and egress's is the port path from ``eg_ready`` to ``fill[3]``, since egress
placed in the channel, 90 um from its east-edge ports.

Global routing of the placement ended with no overflow. Its tightest spot is over the east side
of ``u_dl256`` and ``u_dl128``, as at four antennas::

    [INFO GRT-9011] Tightest area (167.6, 202.9) (169.9, 205.2) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.

In the density map the shared bands and the bands facing the channel stay empty. The north strip
(87 um deep) and the north half of the channel hold most of the logic. The channel's south half,
the ingress strip and the egress strip south of y 110 um are nearly empty.

Checks
------

``make a5-make-place`` ran the project's placement checks::

    utilization: cells 6033.9, taps 268.5, macros 22627.0 over core 54582.4 um2: 53.00%
    slvt: 1499 of 39283 cells, 3.8%
    clock gates: 10245 of 10703 flops, 95.7%
    fanout: 6574 flops under u_fft_pipe.*, 0 drive more than 32 loads
    scan chains: 0:core_clk:1506 1:core_clk:1506 2:core_clk:1506 3:core_clk:1506 4:core_clk:1506 5:core_clk:1506 6:core_clk:1501 7:fab_clk:151
    PASS: floorplan and scan

The channel check was seen to fail twice. With a scratch settings file that widens
``memory_band`` to 14 um, the floorplan stage stops::

    Error: floorplan.tcl, 191 floorplan: the channel between sample and grid memories is 29.266 um wide, under the 32.000 um of 2 facing bands and the pipeline input

and ``make a5-make-check-faults``, which asks ``floorplan_check`` for 60 um for the pipeline input,
fails as it must (``make check-faults`` does the same at four antennas, 24.420 um under 80.000 um)::

    fault: the channel between sample and grid memories is 49.166 um wide, under 68.100 um
    floorplan_check failed as expected: FAIL: 1 floorplan or scan faults

At four antennas the changed scripts give release 1.0's 2_1_floorplan.def byte for byte, and
``floorplan_check`` on release 1.0's placement passes as before with one more line, its channel of
24.420 um against 24.000 um.

Hold at the memory inputs was not judged here (ideal clocks). It is judged on the clock tree and
the routed layout in a5-route-01.
