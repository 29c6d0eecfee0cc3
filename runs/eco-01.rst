eco-01: release 1.1 as an ECO on the routed layout of release 1.0
=================================================================

Release 1.1 changes the NR deadline rule of the sequencer. It was built as an ECO on the routed
layout of release 1.0 by ``make eco-final THREADS=8`` at commit 9c6931e, from the patched sources
through the patch, route, repair and final stages to the GDS, in about one minute. The layout was
then judged by ``signoff run signoff/dssm_nr_trickle.toml --only
frozen,equiv,rtl,structure,placement,routing,antenna,slack,electrical,clocks`` (run so-eco-3), and
the project's own checks and hand-off views of release 1.0 were run on it by ``make eco-checks
THREADS=8``.

Changed registers
-----------------

An equivalence run of the synthesized netlist of release 1.0 against that of release 1.1, with the
registers paired by name, compared all 22,777 compare points and found seven that differ, each the
data input of a register of the sequencer:

=================================== ===============================================================
Register                             Change
=================================== ===============================================================
``wait_count[3:0]``                  counts every wait since the budget was loaded, cleared on load
``budget_reserve[2]``                the load constants fall by four (the wait count of 12 became 8)
``nr_deadline``                      the reserve deadline now also needs ``nr_wait``
``zero_mode``                        follows the deadline condition
=================================== ===============================================================

The reserve constants differ only in bit 2 of the next state, so the other twelve bits of
``budget_reserve`` keep their logic.

Patch
-----

The fan-in cones of the seven registers were copied from the new netlist into the final database
of release 1.0, up to register and macro outputs, ports and tie cells, and the registers' data
pins were moved to them. The old logic that then drove nothing was swept. The new cells were placed
between the pins they join, legalized with every other cell locked, and routed with the incremental
global route and the detailed router on the nets whose pins had changed.

=================== ======= ==============================================================
Group                Cells   Reason
=================== ======= ==============================================================
Added                  208   136 shared by two groups or more (the conditions for loading the
                             budget and for waiting on NR REs, from the feed queue, the slots
                             and the NR ingest status, and a copy of the core reset select),
                             17 for the wait counter alone, 4 for reserve bit 2, 51 for the
                             deadline condition
Removed                 49   the old logic of the same registers: 14 of the wait counter and
                             its full-count decode, 2 of reserve bit 2, 33 of the deadline
Resized                  0   the repair found nothing to mend
Moved                    0   every cell of release 1.0 was locked
Nets rerouted          419   364 whose pins changed, and 55 that the router moved beside them
=================== ======= ==============================================================

The plan of the patch gave 208 cells to add, 49 to sweep and 364 nets to route before the layout
was run, and the goals of the sign-off configuration were set from it (at most 222 cells added,
none moved and 546 nets rerouted).

The repair stage found no setup or hold miss with a hold margin of 5 ps, and added nothing. The new
paths keep at least 147 ps of setup slack at SS and 35 ps of hold slack at FF in the flow's timing.
The longest one runs from the NR ingest status into ``nr_deadline``::

    389.1 v u_nr_ingest.done_antenna[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    535.3 ^ eco_cell_42173/Y (AND5x1_ASAP7_75t_L)
    841.5 ^ u_sequencer.nr_deadline$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    246.2   slack (MET)

The worst paths of the block are those of release 1.0. Setup at SS is limited by the transform's
adder chain from twiddle multiplier 2 into stage 5, and hold at FF by the data input of the grid
memory ``u_grid2``::

    0.0377 slack  u_fft_pipe.u_twiddle2.rows_im3_q[0][2] -> u_fft_pipe.u_stage5.sample_q[14]
    0.0069 slack  u_memory_bank.g_grid2.u_grid2.write_data_q[16] -> u_grid2.u_macro/wd_in[16]

Before and after
----------------

=================================== ================== ==================
Figure                               1.0 (signoff-13)   1.1 (so-eco-3)
=================================== ================== ==================
Setup WNS, func SS                   +37.7 ps           +37.7 ps
Setup WNS, func FF                   not recorded       +257.7 ps
Setup WNS, shift SS                  +675.8 ps          +675.6 ps
Hold WNS, SS                         not recorded       +11.5 ps
Hold WNS, FF                         +6.9 ps            +6.9 ps
Placed cells                         46,417             46,576
Cell area                            7,440.8 um²        7,455.2 um²
Utilization                          56.07%             56.10%
Wire length                          312,563 um         314,569 um
Router violations                    0                  0
Global route overflow                0                  0
Deck DRC violations                  0                  not run
=================================== ================== ==================

The flow's own figures with its own parasitics are the same in both releases: +31.5 ps of setup at
SS and +9.2 ps of hold at FF. The global route stops with an error on overflow, and the
incremental route of the ECO ended without one.

Checks
------

Every check of so-eco-3 passed: frozen (ports, pins, pin order, outline, placement and clock tree,
with the 49 swept cells excepted), equiv, rtl, structure, placement, routing, slack, electrical
and clocks. ASAP7 has no antenna rules. The rtl check rests 120 of 32,549 compare points, all in
the twiddle multipliers, on random cycles. The hand-off LEF and scan
definition equal the committed views of release 1.0.

The project's own checks and hand-off views of release 1.0 all passed on the ECO's folder
(``make eco-checks``, 7 min 52 s)::

    utilization: cells 5968.0, taps 245.6, macros 19240.0 over core 48022.8 um2: 53.00%
    slvt: 1873 of 46358 cells, 4.0%
    clock gates: 10085 of 10536 flops, 95.7%
    fanout: 6574 flops under u_fft_pipe.*, 0 drive more than 32 loads
    PASS: floorplan and scan
    core_clk   10377    253.5    267.2    281.5     28.0    (SS, min, mean, max, skew ps)
    PASS: scan shift through 8 chains
    PASS: no control output unknown after reset
    idle power: 3.271 mW idle against 33.771 mW burst, 9.7% (at most 15%)
    PASS: func SS setup: 32.21 ps, flow 31.5 ps, at u_fft_pipe.u_stage5.sample_q[14]$_DFF_P_/D
    PASS: 886 port checks of the model within 0.5 ps of the flat netlist
    PASS: no port bit reaches or comes from registers of a clock other than its budget's

The utilization line reads the floorplan of release 1.0, which the ECO keeps (its DEF is copied
into the ECO's folder), and the clock reports and idle power read the parasitics extracted after
the repair stage, under the name of release 1.0's last extraction. A second ``make eco-final``
redid nothing, and one into an empty folder gave the same DEF and netlist byte for byte (the GDS
differs only in its time stamps).

Two runs failed before this one. In so-eco-1 the patch had reused gates of the layout whose names
and inputs matched the old netlist, and equiv found all seven registers wrong: timing repair in
release 1.0 had rebuilt some of those gates under their old names, and ``_42093_`` drives the
complement of the net that synthesis gave it. The patch now copies whole cones. In so-eco-2 the
copied reset select took ``core_rst_n`` ahead of the hold buffer that is the port's only load,
and electrical failed its port buffer rule. A port's leaf is now the output of that buffer.

Not run here: the bench, coverage, mutants, gatesim, crossings, macros, grid, power, IR drop, DRC,
LVS, corners, parasitics, SDC, constraints, exceptions, rebuilt views, faults and the record. They
are left to the whole sign-off of release 1.1.
