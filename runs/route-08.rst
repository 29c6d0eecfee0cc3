route-08: the layout on the present RTL
=======================================

Three more runs followed route-05, each through the final stage and the sign-off timing group,
in the floorplan of place-08:

* route-06, RTL a8fefb2 (merged as 243334a): inverse frames back to back and outputs abandoned
  when they cannot be sent. 37,707 cells from synthesis.
* route-07, RTL 6922878 (merged as 18c3473), with the routed hold margin raised from 5 to 8 ps.
* route-08, the same RTL with the committed flow (routed hold margin 5 ps). This is the layout
  that the specification's outline describes.

============================================ ========= ========= ========= =========
Figure                                        route-05  route-06  route-07  route-08
============================================ ========= ========= ========= =========
Setup WNS, func SS, sign-off (ps)                +37.1     +27.8     +38.5     +37.7
Hold WNS, FF, sign-off (ps)                       +8.5      +6.5      +6.2      +6.9
Hold WNS, FF, the flow's routed figure (ps)       +8.4      +8.7      +9.4      +9.2
Global route overflow                                0         0         0         0
Router violations                                    0         0         0         0
core_clk latency at SS, mean (ps)                325.3     247.0     266.9     267.2
Hold cells                                       7,126     5,500     6,103     6,090
Hold cells at macro inputs                       1,146       995       858       864
Standard cell area (um2)                         7,753     7,634     7,687     7,686
Cells                                           47,225    45,718    46,212    46,199
Core width (um)                                199.800   200.016   200.070   200.070
Core height (um)                               239.760   240.030   240.030   240.030
============================================ ========= ========= ========= =========

Cells are the logic cells of the routed DEF, without macros, taps, fill and tie cells. Every
run met setup and hold at every corner in both modes, with the die at 49,943 um\ :sup:`2` or
less.

Hold margin
-----------

route-06 ended 1.3 ps above the hold target of +5.2 ps, while the flow's own routed figure was
+8.7 ps. route-07 raised the hold margin of the repair on global routes to 8 ps to cover that
gap. It added only 13 hold buffers on the global routes (2,262 against 2,249), and sign-off read
+6.2 ps, so the margin was set back to 5 ps and route-08 was run with the committed flow.

The gap lies in the extraction. On route-08's worst hold path, the same timing session reads
+9.8 ps with the layout tool's own SPEF and +6.9 ps with sign-off's, both at FF. The clock to the
macro arrives 3.8 ps later with sign-off's parasitics::

    u_memory_bank.g_grid2.u_grid2.u_macro/wd_in[16]  required 227.0  arrival 236.8   9.8  (flow SPEF)
    u_memory_bank.g_grid2.u_grid2.u_macro/wd_in[16]  required 230.8  arrival 237.8   6.9  (sign-off SPEF)

The pin register of ``u_grid2`` is clocked through the wrapper's pin gate and the macro through
its macro gate, on branches that part right below the second level of the tree (4.9 ps of
reconvergence credit). The macro clock arrives 27 ps after the register's, and one ``HB2xp67``
stands in front of the pin. A larger margin in the flow does not reach such a path, because the
flow sees it well above any margin. The hold margin at FF is +6.9 ps against the target of
+5.2 ps. Of the five worst hold paths two end at inputs of ``u_grid2`` (6.9 and 8.8 ps) and
three are shift paths into scan inputs (8.5 to 8.9 ps).

Timing across the floorplan
---------------------------

Worst setup at SS by path group, with sign-off's parasitics (route-08):

========================================== ========= ==========================================
Paths                                       Slack ps  Worst endpoint
========================================== ========= ==========================================
transform (twiddle product to next stage)     37.7    ``u_fft_pipe.u_stage5.sample_q[14]``
egress (``eg_ready`` to the fill count)       53.0    ``u_egress.fill[3]``
NR ingest                                     95.0    ``u_nr_ingest.u_stream.u_expand.amount1[1]``
feed queue and NR merge into stage 1         150.8    ``u_fft_pipe.u_stage1.out_count_q[9]``
ingress to the sample pin registers          341.0    ``u_sample0.write_data_q[1]``
grid read data to the feed queue             402.1    ``u_sequencer.u_feed.g_entry[2]``
grid read data to the egress FIFO            427.8    ``u_egress.g_entry[3]``
write stream to the grid pin registers       459.5    ``u_grid0.write_data_q[1]``
sample read data to the feed queue           481.1    ``u_sequencer.u_feed.g_entry[2]``
========================================== ========= ==========================================

The transform limits the clock. Its worst path is a row of ``FAx1`` carry cells from twiddle
multiplier 2 into stage 5::

    0.2934 ^ u_fft_pipe.u_twiddle2.rows_im3_q[0][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3701 v u_fft_pipe.u_twiddle2.rows_im3_q[0][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.8663 v _53826_/SN (FAx1_ASAP7_75t_SL)
    1.0684   data arrival time
    1.1061   data required time
    0.0377   slack (MET)

In route-08 the feed queue of the pipeline input stands in the pipeline input channel
(x 78 to 85 um, y 46 to 172 um), so the sample read data cross ``u_sample1`` and the grid read
data of ``u_grid0`` stay in the channel. The NR merge spreads from the ingress strip to the
channel (x 16 to 87 um), and stage 1 sits north of ``u_grid0`` at (121, 180) um beside
``u_dl512``. The pipeline runs east along the delay lines, down the east strip (twiddle
multiplier 1 at x 187 to 199 um), back west along the north strip (twiddle multipliers 3 and 4
and the 16- and 32-sample delay lines), and ends at stage 10 near (53, 184) um. From there the
write stream register (73, 181) drives the grid pin registers, 30 to 110 um east. Egress reads
reach its output FIFO in the south-east corner (x 190 to 200 um, y 3 to 23 um) over ``u_grid2``.
In route-05 the feed queue had been placed in the ingress strip instead, which shows that the
placer moves these queues freely. Every memory path keeps more than 150 ps.

.. image:: ../doc/images/floorplan-density.png
   :width: 48%

.. image:: ../doc/images/floorplan-routed.png
   :width: 48%

Placed density (left, with the memories labelled) and the routed layout (right). The shared pin
channels and the pipeline input channel stay nearly empty where their bands lie, and the routed
picture shows the read data crossing ``u_sample1`` and the write and egress traffic along the
south edge over the grid memories.

Checks
------

On the route-08 layout the project's checks passed::

    utilization: cells 5968.0, taps 245.6, macros 19240.0 over core 48022.8 um2: 53.00%
    slvt: 1831 of 46199 cells, 4.0%
    clock gates: 10085 of 10536 flops, 95.7%
    fanout: 6574 flops under u_fft_pipe.*, 0 drive more than 32 loads
    scan chains: 0:core_clk:1482 ... 6:core_clk:1478 7:fab_clk:151
    PASS: floorplan and scan
    core_clk   10377    253.5    267.2    281.5     28.0    (SS, min, mean, max, skew ps)

``make check-faults`` failed every check on its bad input, as it must. Idle power was 9.7%
(3.267 mW against 33.758 mW) with the burst window at cycle 22,500, the same window as in
route-05. The floorplan script also placed the three-antenna netlist; at five antennas it stops
because the channel between the groups would be 16.2 um.

Not run: IR drop, DRC, LVS, equivalence, the scan and reset netlist checks and the hand-off
views. The power grid and the macro set are unchanged, but IR drop has not been read on this
layout.
