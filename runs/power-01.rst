power-01: workload power of release 1.1 by unit and kind of cell
=================================================================

Release 1.1's layout draws 48.664 mW in the workload, by the power check of run release-1.1
(``build/eco/release-1.1/report.json``), so release 1.3 must find 2.66 mW below it. That check
wrote the power of every leaf instance to ``power/instances.tsv``. This run groups that table by
unit and by kind of cell with ``scripts/power_groups.py`` (``make power-groups``, on the final
netlist ``build/eco/flow/6_final.v`` with the locked macro power of
``signoff/dssm_lp.limits.toml``), sets the planning estimates of release 1.3 against it, and
calibrates the project's estimate for placed and routed layouts (``make power-estimate`` in
``lp/power.mk``). The tables of this record were made by ``scripts/power_groups.py``.

The check's split
-----------------

================================== ===========
Figure of run release-1.1             mW
================================== ===========
power_mw                              48.664
internal_power_mw                     29.002
switching_power_mw                     8.529
leakage_power_mw                       1.233
clock_power_mw                         4.752
sequential_power_mw                   11.454
combinational_power_mw                 6.807
macro_power_mw (9.900 locked)         25.651
pad_power_mw                           0.000
cell_power_mw                         23.013
================================== ===========

The workload lasts 71,890 ns (80,957 cycles of ``core_clk``) and takes 3,498 nJ. The macros draw
15.751 mW by their Liberty, to which the check adds 1.5 mW for each of the five 2048x39 memories
and 0.6 mW for each of the other four.

Groups
------

The kind of a cell follows from its master and its connections:

* Clock buffers are the buffers and inverters found by tracing back from every clock pin of a
  register, macro or clock gate to the ports. They are ungated above every clock gate and gated
  below one.
* Clock gates are the ICG cells.
* Hold cells are the instances named ``hold*`` of HB or BUF cells, as the hold_buffers check
  counts them. Each is put with the loads at the end of its chain: a macro input, only scan
  inputs (SI) of registers, or anything else (functional).
* Registers are the DFF and SDF cells, macros carry their locked power, and fill, decap and tap
  cells, which the netlist leaves out, draw nothing. Logic is the rest, repair and port buffers
  included.

The unit of a cell is the first two instance scopes of its name, with generate scopes
(``g_*``) and the wrapper scope around an ICG left out, as in ``u_fft_pipe.u_dl32`` or
``u_memory_bank.u_grid2``. A cell with a flat name (``_12345_``, ``hold*``, ``clkbuf*``,
``rebuffer*``, ``input*``) takes the units of the named cells that its fan-out reaches first
through other flat cells: that unit when there is one, the first level when all of them share it,
else "(several units)". Of the 46,581 cells of the netlist, 10,924 are named and 35,657 are
traced. 667 of these reach several units (80 clock buffers above the gates at 0.846 mW, and
587 logic and hold cells of shared control at 0.046 mW), 211 reach only ports (0.016 mW) and
none is left unassigned.

The kinds add up to the check's groups: clock buffers and gates 4.751 mW (clock 4.752),
registers 11.454 mW (sequential 11.454), logic and hold cells 6.808 mW (combinational 6.807).

.. list-table:: Power by kind of cell
   :header-rows: 1

   * - group
     - count
     - internal mW
     - switching mW
     - leakage mW
     - locked mW
     - total mW
     - share %
   * - clock buffers, ungated
     - 196
     - 0.652
     - 0.791
     - 0.000
     - 0.000
     - 1.443
     - 3.0
   * - clock buffers, gated
     - 631
     - 1.124
     - 1.967
     - 0.002
     - 0.000
     - 3.093
     - 6.4
   * - clock gates
     - 220
     - 0.162
     - 0.053
     - 0.001
     - 0.000
     - 0.215
     - 0.4
   * - hold, macro inputs
     - 835
     - 0.030
     - 0.144
     - 0.000
     - 0.000
     - 0.175
     - 0.4
   * - hold, scan shift
     - 4144
     - 0.122
     - 0.077
     - 0.001
     - 0.000
     - 0.201
     - 0.4
   * - hold, functional
     - 1111
     - 0.066
     - 0.042
     - 0.000
     - 0.000
     - 0.108
     - 0.2
   * - registers
     - 10536
     - 9.728
     - 1.692
     - 0.034
     - 0.000
     - 11.454
     - 23.5
   * - logic
     - 28899
     - 2.637
     - 3.654
     - 0.033
     - 0.000
     - 6.324
     - 13.0
   * - macros
     - 9
     - 14.481
     - 0.111
     - 1.160
     - 9.900
     - 25.651
     - 52.7
   * - fillers and taps
     - 112950
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - all
     - 159531
     - 29.002
     - 8.529
     - 1.233
     - 9.900
     - 48.664
     - 100.0

The units below are the twelve largest, and ``build/power-01/groups.txt`` lists them all.

.. list-table:: Power by unit
   :header-rows: 1

   * - group
     - count
     - internal mW
     - switching mW
     - leakage mW
     - locked mW
     - total mW
     - share %
   * - u_fft_pipe.u_dl64
     - 710
     - 4.498
     - 0.166
     - 0.130
     - 0.600
     - 5.394
     - 11.1
   * - u_fft_pipe.u_dl256
     - 1194
     - 2.479
     - 0.264
     - 0.131
     - 0.600
     - 3.473
     - 7.1
   * - u_fft_pipe.u_dl128
     - 1103
     - 2.470
     - 0.262
     - 0.131
     - 0.600
     - 3.463
     - 7.1
   * - u_memory_bank.u_grid2
     - 322
     - 1.483
     - 0.079
     - 0.129
     - 1.500
     - 3.192
     - 6.6
   * - u_memory_bank.u_grid0
     - 329
     - 1.479
     - 0.083
     - 0.129
     - 1.500
     - 3.191
     - 6.6
   * - u_memory_bank.u_sample0
     - 433
     - 1.010
     - 0.082
     - 0.129
     - 1.500
     - 2.722
     - 5.6
   * - u_memory_bank.u_sample1
     - 371
     - 1.008
     - 0.078
     - 0.129
     - 1.500
     - 2.715
     - 5.6
   * - u_memory_bank.u_grid1
     - 302
     - 0.995
     - 0.057
     - 0.129
     - 1.500
     - 2.682
     - 5.5
   * - u_fft_pipe.u_twiddle1
     - 4366
     - 1.370
     - 0.941
     - 0.005
     - 0.000
     - 2.317
     - 4.8
   * - u_fft_pipe.u_dl32
     - 2450
     - 1.699
     - 0.523
     - 0.004
     - 0.000
     - 2.226
     - 4.6
   * - u_fft_pipe.u_twiddle2
     - 3776
     - 1.267
     - 0.837
     - 0.005
     - 0.000
     - 2.108
     - 4.3
   * - u_fft_pipe.u_twiddle3
     - 3636
     - 1.232
     - 0.829
     - 0.004
     - 0.000
     - 2.066
     - 4.2
   * - other units
     - 27589
     - 8.011
     - 4.329
     - 0.176
     - 0.600
     - 13.116
     - 27.0
   * - all but fillers and taps
     - 46581
     - 29.002
     - 8.529
     - 1.233
     - 9.900
     - 48.664
     - 100.0

.. list-table:: Total power of the largest units by kind of cell, mW
   :header-rows: 1

   * - unit
     - clock buffers, ungated
     - clock buffers, gated
     - clock gates
     - hold, macro inputs
     - hold, scan shift
     - hold, functional
     - registers
     - logic
     - macros
     - total
   * - u_fft_pipe.u_dl64
     - 0.011
     - 0.080
     - 0.015
     - 0.023
     - 0.005
     - 0.000
     - 0.266
     - 0.062
     - 4.932
     - 5.394
   * - u_fft_pipe.u_dl256
     - 0.010
     - 0.075
     - 0.014
     - 0.054
     - 0.011
     - 0.008
     - 0.308
     - 0.131
     - 2.862
     - 3.473
   * - u_fft_pipe.u_dl128
     - 0.008
     - 0.068
     - 0.015
     - 0.024
     - 0.009
     - 0.009
     - 0.310
     - 0.161
     - 2.860
     - 3.463
   * - u_memory_bank.u_grid2
     - 0.000
     - 0.046
     - 0.004
     - 0.013
     - 0.001
     - 0.002
     - 0.091
     - 0.012
     - 3.021
     - 3.192
   * - u_memory_bank.u_grid0
     - 0.002
     - 0.034
     - 0.004
     - 0.013
     - 0.001
     - 0.001
     - 0.095
     - 0.027
     - 3.014
     - 3.191
   * - u_memory_bank.u_sample0
     - 0.002
     - 0.038
     - 0.004
     - 0.008
     - 0.001
     - 0.003
     - 0.065
     - 0.045
     - 2.556
     - 2.722
   * - u_memory_bank.u_sample1
     - 0.002
     - 0.033
     - 0.004
     - 0.010
     - 0.002
     - 0.001
     - 0.065
     - 0.043
     - 2.555
     - 2.715
   * - u_memory_bank.u_grid1
     - 0.008
     - 0.029
     - 0.003
     - 0.011
     - 0.001
     - 0.000
     - 0.062
     - 0.008
     - 2.559
     - 2.682
   * - u_fft_pipe.u_twiddle1
     - 0.005
     - 0.272
     - 0.007
     - 0.000
     - 0.010
     - 0.005
     - 0.985
     - 1.033
     - 0.000
     - 2.317
   * - u_fft_pipe.u_dl32
     - 0.000
     - 0.417
     - 0.002
     - 0.000
     - 0.024
     - 0.000
     - 1.644
     - 0.139
     - 0.000
     - 2.226
   * - u_fft_pipe.u_twiddle2
     - 0.000
     - 0.235
     - 0.007
     - 0.000
     - 0.009
     - 0.003
     - 0.927
     - 0.926
     - 0.000
     - 2.108
   * - u_fft_pipe.u_twiddle3
     - 0.009
     - 0.232
     - 0.007
     - 0.000
     - 0.014
     - 0.005
     - 0.891
     - 0.909
     - 0.000
     - 2.066
   * - other units
     - 1.386
     - 1.536
     - 0.128
     - 0.017
     - 0.114
     - 0.072
     - 5.745
     - 2.826
     - 1.292
     - 13.116

Largest contributors
--------------------

The nine macros draw 25.651 mW, over half of the block, and are its nine largest instances. No
standard cell draws more than 0.023 mW, the largest being clock buffers near the root.

========================================= ==================== ===========
Macro                                      Cell                 Total mW
========================================= ==================== ===========
``u_fft_pipe.u_dl64.u_macro``              fakeregfile_64x64          4.932
``u_memory_bank.g_grid2.u_grid2.u_macro``  fakeram7_2048x39           3.021
``u_memory_bank.u_grid0.u_macro``          fakeram7_2048x39           3.014
``u_fft_pipe.u_dl256.u_macro``             fakeregfile_128x64         2.862
``u_fft_pipe.u_dl128.u_macro``             fakeregfile_64x64          2.860
``u_memory_bank.u_grid1.u_macro``          fakeram7_2048x39           2.559
``u_memory_bank.u_sample0.u_macro``        fakeram7_2048x39           2.556
``u_memory_bank.u_sample1.u_macro``        fakeram7_2048x39           2.555
``u_fft_pipe.u_dl512.u_macro``             fakeram7_64x256            1.292
========================================= ==================== ===========

The fakeram Liberty charges 1.345 pJ on each edge of each clock pin. ``u_dl64`` holds one sample a
word, so its regfile sees a read and a write clock on every advance (112,092 edges on each of
``rclk`` and ``wclk``) and draws 4.332 mW by its Liberty. ``u_dl128`` and ``u_dl256`` hold two
samples a word and are clocked on every second advance, for about 2.26 mW each. Two samples a word
in ``u_dl64`` would save about 2.1 mW of macro power. This is not one of the planning estimates,
and the registers that it would add were not estimated.

Planning estimates
------------------

================================ ================== ============================== =================
Estimate                          Planned            Measured (run release-1.1)     Saves at most
================================ ================== ============================== =================
Flush advances                    1.0 mW             0.22 mW in the delay lines     0.32 mW
                                                     for advances not needed
Stages 5 to 8 as addressed        1.5 mW             3.87 mW in the registers and   3.9 mW, about
buffers                                              gated clock of the four lines  3.1 mW net
Hold cells off macro inputs       1 mW for 5,226     0.309 mW for 5,255             0.31 mW
Clock network                     not estimated      1.443 mW above the gates,
                                                     3.093 mW below, 0.215 mW in
                                                     the gates
Threshold voltage                 0.2 mW leakage     0.072 mW leakage               0.02 mW
================================ ================== ============================== =================

**Flush advances.** The pipeline advanced 56,046 times in the workload, the number of pulses of
the delay lines' shift clocks in the estimate's workload run on release 1.1's netlist (112,092
edges). 49,152 of them are the samples of six symbols of eight frames, and 6,894 are flush
samples: the 126 between I1 and I2 and a full 1,023 after I3 in each symbol. Stage ``s`` keeps
data of a frame until ``C_s`` advances after the frame's last sample, where ``C_s`` is the sum of
the delays of stages 1 to ``s`` (512, 768, 896 and so on up to 1,023). The advances of a tail
beyond ``C_s`` move content that is no longer needed, and none of the 126 of the gap do.

The power of a stage below is that of its unit, its delay line and the twiddle multiplier after
it, without leakage, locked macro power and the clock buffers above their gates, and is taken to
follow the advances.

======= ======= ==================== ===================== ==================
Stage    Delay   Advances not needed   Stage power (mW)      Not needed (mW)
                 per symbol
======= ======= ==================== ===================== ==================
1          512                   511                 1.361              0.074
2          256                   255                 5.217              0.142
3          128                   127                 2.995              0.041
4           64                    63                 6.908              0.047
5           32                    31                 2.489              0.008
6           16                    15                 3.322              0.005
7            8                     7                 0.810              0.001
8            4                     3                 2.478              0.001
9            2                     1                 0.407              0.000
10           1                     0                 0.289              0.000
all                            1,013                26.277              0.319
======= ======= ==================== ===================== ==================

All 6,894 flush advances cost 1.95 mW in the delay lines and 3.27 mW in the pipeline, and those
not needed 0.22 mW and 0.32 mW. Flush samples are zeros and switch less than data, so these are
upper bounds. The planned 1.0 mW is corrected to at most 0.3 mW for stopping each stage once its
content is out.

**Delay lines of stages 5 to 8.** The four shift-register lines draw 4.253 mW: 3.093 mW in
their 1,920 registers, 0.775 mW in the gated clock buffers below their shift clock gates,
0.329 mW of logic, 0.049 mW of scan-shift hold cells and 0.008 mW of clock gates. A shift
register clocks and moves all 1,920 flops on each advance. An addressed buffer writes one row
of 32 flops behind a clock gate of its own and reads through a multiplexer, so it saves at most
the 3.87 mW of registers and gated clock. The written rows keep about 0.26 mW (one row of each ``D``),
60 row clock gates about 0.09 mW, and the 1,792 two-input multiplexers of the read paths about
0.4 mW at the block's average of 0.22 µW a logic cell, which leaves about 3.1 mW. The planned
1.5 mW is corrected to about 3 mW. This is an estimate from the measured groups, not from a
netlist of the change.

============== ========== ============ =============== ==========
Line            Total mW   Registers    Gated clock     Rest
============== ========== ============ =============== ==========
``u_dl32``         2.226        1.644           0.417       0.165
``u_dl16``         1.115        0.819           0.198       0.098
``u_dl8``          0.600        0.419           0.110       0.071
``u_dl4``          0.312        0.211           0.050       0.051
============== ========== ============ =============== ==========

**Hold cells.** The layout holds 6,090 hold cells. 835 stand in front of macro inputs
(0.175 mW), 4,144 end only at scan inputs (0.201 mW) and 1,111 lie on functional paths
(0.108 mW), so the 5,255 off the macro inputs draw 0.309 mW. The hold_buffers check reports 864
at macro inputs because it counts a cell once for every macro pin behind it. Only 835 cells are
distinct, so 5,255 rather than 5,226 stand elsewhere. The scan-shift cells do switch with their
driving flops, but at 0.05 µW each. The planned bound of 1 mW holds with room: removing all of
them would save 0.31 mW, and those on scan paths 0.20 mW.

**Clock network.** The check's clock group (4.752 mW) is 196 buffers above the clock gates at
1.443 mW, which toggle on every cycle and feed 451 ungated registers and 165 gates of the first
level, 631 buffers below the gates at 3.093 mW, and 220 gates at 0.215 mW. 10,085 of the 10,536
registers (95.7%) are gated, 55 gates stand behind another gate, and all twelve macro clock pins
are gated. Register clock pins count with the registers. The largest gated trees are those of
``u_dl32`` (0.417 mW) and of the four twiddle multipliers (0.221 to 0.272 mW each).

**Threshold voltage.** Standard-cell leakage at the typical corner is 0.072 mW (LVT 0.056 mW,
SLVT 0.016 mW). The 1.160 mW of macro leakage is the Liberty figure of the nine macros. The
1,868 SLVT cells draw 0.991 mW in all, against 22.022 mW for the 44,704 LVT cells. Threshold
voltage is negligible, as planned, and its leakage is a third of the planned 0.2 mW.

Estimate for placed and routed layouts
--------------------------------------

``make power-estimate`` runs the workload (the bench's workload run of the layout's release) on
the netlist of one stage of a flow folder in the simulator, which writes the toggle count and the
time at 0 and at 1 of every net of the block as SAIF. Routed stages list fill and decap cells,
which have no simulation model, so the simulator reads a copy without them.
``scripts/power_estimate.tcl`` then reads the stage's DEF in OpenROAD with the typical Liberty
and the functional SDC, with the clocks propagated once a tree is in. The parasitics are the
placement or global-route estimates with the flow's RC values, or a SPEF. The script reads the
SAIF, fails when fewer than 95% of the connected cell pins get workload activity, runs
report_power and writes one row per instance in the columns of the check's table, which
``scripts/power_groups.py`` then groups. It is the project's estimate for judging changes, not
the power check.

Two behaviours of the static timer needed a workaround:

* The SAIF escapes dots and dollar signs in instance names, the reader looks names up as
  written, and the layout keeps only the brackets of a register name escaped. The script
  unescapes a copy, without which about 30% of the pins went unannotated.
* The timer gives no activity to the read outputs of the macros, whose Liberty arc is
  rising_edge in a cell without state, and set_power_activity does not reach them either. The
  script reads each macro from a copy whose read arc is combinational, which changes no power
  table, so that the read nets switch.

The window of ``tb/power_tb.sv`` can start at cycle 0 and outlast the workload, but it dumps
every net as VCD. Its 2,000-cycle burst window takes 152 MB, so the whole workload would take
about 6 GB, and that was not tried. The SAIF of the whole workload takes 14 MB.

The simulator writes the activity through the make variable ``gate_sim_activity`` of the
tools' make include, which is ``gate_sim`` with the activity file and scope added.

Calibration
~~~~~~~~~~~

On release 1.1's final layout with the check's TT SPEF, the estimate is 0.128 mW (0.26%) below
the check:

================================ ============= ============= =============
Group (mW)                        release-1.1   Estimate      Difference
================================ ============= ============= =============
Clock buffers and gates                 4.751         4.750        -0.001
Hold cells                              0.484         0.484         0.000
Registers                              11.454        11.384        -0.070
Logic                                   6.324         6.320        -0.004
Macros, 9.900 locked                   25.651        25.598        -0.053
All                                    48.664        48.536        -0.128
================================ ============= ============= =============

The macro difference is the switching of the read nets, which stay unknown in the four-state
run until the first read of each memory. The register difference comes from the activity: the
check counts the toggles of a two-state run of its own, with other random data and no unknown
values.

Release 1.0 keeps every stage in ``build/flow``, rebuilt byte for byte, and its power check gave
48.656 mW (the row of ``dssm`` in ``runs/signoff.csv``, repeated in ``build/signoff-full``). A
trial layout of release 1.3 in ``build/lp/flow`` was copied to ``build/power-est-lp/flow`` together
with the SPEF of its power check (``build/lp/so-power-02``, 45.550 mW).

=========== ================================ =============== ========= ====================
Stage        Layout                           Parasitics      mW        Against the check
=========== ================================ =============== ========= ====================
Release 1.0
3_3_place    placed, no tree, no hold cells   placement         44.650   -4.006 (-8.2%)
3_3_place                                     global route      44.838   -3.818 (-7.8%)
4_1_cts      tree, 3,841 hold cells           placement         49.126   +0.470 (+1.0%)
4_1_cts                                       global route      49.692   +1.036 (+2.1%)
5_1_route    repaired and routed              placement         49.240   +0.584 (+1.2%)
5_1_route                                     global route      49.817   +1.161 (+2.4%)
6_final                                       flow's SPEF       48.763   +0.107 (+0.2%)
6_final                                       check's SPEF      48.527   -0.129 (-0.3%)
Release 1.3
4_1_cts                                       placement         46.006   +0.456 (+1.0%)
4_1_cts                                       global route      46.549   +0.999 (+2.2%)
6_final                                       check's SPEF      45.433   -0.117 (-0.3%)
=========== ================================ =============== ========= ====================

The placed stage has no clock tree, and its clock gates drive their registers over one net each,
so its estimate misses about 4.5 mW of clock buffers and 0.5 mW of hold cells while the gates'
outputs gain 1.1 mW. It can judge a change only against another estimate of the same stage.
Once the tree is in (4_1_cts), placement estimates read 0.46 to 0.47 mW high and global-route
estimates 1.00 to 1.04 mW high on both layouts, because both charge more wire than extraction
(switching 9.11 and 9.63 mW against 8.52 mW on release 1.0). The offsets held to within 0.04 mW
on the two layouts, so a change can be judged at 4_1_cts once they are taken off.

A run took 2.5 to 4 minutes at ``THREADS=3`` on a machine shared with other jobs: 72 to 120 s
for the workload, 69 to 121 s in the static timer and 3 s for the groups. The activity is kept
while the netlist and bench are unchanged, so a run with other parasitics takes about 1.5
minutes.

Use on release 1.3
~~~~~~~~~~~~~~~~~~

The bench of ``build/lp/src`` is taken for ``build/lp/flow``, and each run writes
``instances.tsv``, ``groups.txt`` and ``groups.rst`` to
``build/power-est/build_lp_flow/STAGE-PARASITICS``::

    make power-estimate ESTIMATE_FLOW=build/lp/flow ESTIMATE_STAGE=4_1_cts
    make power-estimate ESTIMATE_FLOW=build/lp/flow ESTIMATE_STAGE=4_1_cts ESTIMATE_PARASITICS=global_route
    make power-estimate ESTIMATE_FLOW=build/lp/flow ESTIMATE_STAGE=5_1_route ESTIMATE_PARASITICS=global_route
    make power-estimate ESTIMATE_FLOW=build/lp/flow ESTIMATE_SPEF=build/lp/flow/5_2_eco.spef

The route stage of the flow does its global route and detailed route in one step, so no
global-routed layout is kept. A global-route estimate of 5_1_route drops the stage's wires in
memory and routes it afresh, and one of 4_1_cts routes the layout that the route stage starts
from.

Checks and faults
~~~~~~~~~~~~~~~~~

``make power-groups-fault`` renames one register in a copy of the check's table, and
``power_groups.py`` fails on it::

    FAIL: power_groups: instance u_egress.credit[0]$_SDFF_PP0__renamed (SDFHx1_ASAP7_75t_L) of the table is not in build/eco/flow/6_final.v

``make power-estimate-fault`` reads the activity under a scope that the simulation does not
have, and the estimate fails::

    FAIL: only 0.00% of the pins have workload activity

``power_groups.py`` also fails on a missing file, a table line without six fields or with a power
that is not a number, a netlist statement or pin that it cannot read, and a netlist instance
missing from the table.

Failed or not checked
~~~~~~~~~~~~~~~~~~~~~

The first version of the estimate named the stage's DEF as a prerequisite. Run with
``FLOW_DIR=build/eco/flow``, make took the ECO's rule for that DEF, rewrote the ECO's digests and
``eco.patch`` with release 1.0's variables and started the patch stage, which failed. The patch
(37,549 bytes, with the figures of the ECO) and the five digests were written again from the
committed inputs, with file times before those of the stages that read them, and the nine digests
that the run had added were removed. ``build/eco/flow/7_1_patch.log`` now holds the failed run and
not the ECO's log. The targets now check for the flow's files instead of depending on them.

The savings of a flush stop and of addressed buffers are estimates from average energies, not from
netlists of the changes. The advance count was read from the SAIF, and the figures of the flush
table, the addressed buffers and the ungated registers were worked out by hand from the groups and
the netlist, with no script of their own. The estimate's workload runs with seed 1 alone, glitches
are counted neither there nor in the check, and a window of ``tb/power_tb.sv`` over the whole
workload was not tried.
