eco-02: the final patch of release 1.1 on the routed layout of release 1.0
=========================================================================

Run record eco-01 built the ECO with the first form of the RTL patch, which armed the NR
deadline's reserve after 8 waits. The review of the change (review item DR37) moved the arming
to 7 waits, so that a frame cut by the reserve goes exactly the boundary allowance without a
merge input. ``make eco-final THREADS=8`` at commit 4d92ec0 rebuilt the ECO from that patch
through the same stages, and the sign-off of release 1.1 (run signoff-14) judged the result.
The stages are unchanged. Only the netlist and the plan differ.

The equivalence run of the two syntheses found the same seven changed registers as in eco-01:
``u_sequencer.wait_count[3:0]``, ``budget_reserve[2]``, ``zero_mode`` and ``nr_deadline``.
The plan copied 204 cells (eco-01: 208), swept the same 49 and changed the pins of 359 nets
(364). The goals were set from this plan by the rule of eco-01 before the layout was run: at
most 218 cells added (204, and two for each changed register for repair), none moved, and 538
nets rerouted (359 and half as many again).

=================== ======= ==============================================================
Group                Cells   Reason
=================== ======= ==============================================================
Added                  204   135 in the cones of more than one group (the conditions for
                             loading the budget and for waiting on NR REs, and a copy of the
                             core reset select), 53 in the deadline condition of
                             ``nr_deadline`` and ``zero_mode`` alone, 12 in the wait counter
                             alone, 4 in reserve bit 2 alone
Removed                 49   the old logic of the same registers, which nothing read any more:
                             14 of the wait counter, 2 of reserve bit 2, 33 of the deadline
Resized                  0   the repair stage found no setup, hold or slew miss
Moved                    0   every cell of release 1.0 was locked
Nets rerouted          414   359 whose pins changed, and 55 that the router moved beside them
=================== ======= ==============================================================

The groups count each copied cell by the registers whose fan-in cone holds it, from the plan in
``build/eco/flow/eco.patch``. The cones were copied whole because gate names in the layout of
release 1.0 no longer match their synthesized logic (eco-01), so 135 cells repeat logic that the
layout already has.

The repair stage read both corners and both modes and reported::

    repair: 0 cells added, resized, moved or removed, 0 nets to route again
    func_ss   setup      31.5 ps
    func_ff   hold        9.2 ps

The sign-off's worst paths are those of release 1.0::

    setup/func/SS  0.03773 ns  u_fft_pipe.u_twiddle2.rows_im3_q[0][2]$_DFF_P_/QN to u_fft_pipe.u_stage5.sample_q[14]$_DFF_P_/D
    hold/func/FF   0.006946 ns u_memory_bank.g_grid2.u_grid2.write_data_q[16]$_DFF_P_/QN to u_memory_bank.g_grid2.u_grid2.u_macro/wd_in[16]

The slack of the new paths was reported later by make eco-path-slack on the views of release 1.1
(scripts/eco_path_slack.tcl, each corner in a session of its own, with the hand-off SDC and its
derates and the extracted parasitics of the views). The worst path through any of the 204 added
cells has 198.9 ps of setup at SS and 40.3 ps of hold at FF, well clear of the block's worst::

    patch: 204 cells, SS setup slack 198.87 from u_nr_ingest.done_antenna[0]$_SDFFE_PP0P_ to u_sequencer.zero_mode$_SDFFE_PP0P_
    patch: 204 cells, FF hold slack 40.25 from u_sequencer.wait_count[2]$_SDFFE_PP0P_ to u_sequencer.wait_count[2]$_SDFFE_PP0P_

The same target on release 1.0's views fails ("no cell of the patch"), as it must. For the first
form (eco-01), whose cones differ only in the wait counter's compare, the new paths kept at least
147 ps of setup at SS and 35 ps of hold at FF.

Before and after
----------------

=================================== ================== ==================
Figure                               1.0 (signoff-13)   1.1 (signoff-14)
=================================== ================== ==================
Setup slack, func SS                 +37.7 ps           +37.7 ps
Hold slack, FF                       +6.9 ps            +6.9 ps
Cells from synthesis                 37,766             37,717
Placed cells                         46,417             46,572
Cell area                            7,440.8 um²        7,454.5 um²
Utilization, routed                  56.07%             56.10%
Router violations, overflow          0, 0               0, 0
Power (workload)                     48.7 mW            48.7 mW
IR drop VDD / VSS                    1.01% / 0.56%      1.01% / 0.56%
Cells moved, added, removed          -                  0, 204, 49
Nets rerouted                        -                  414
Setup through the added cells, SS    -                  +198.9 ps
Hold through the added cells, FF     -                  +40.3 ps
=================================== ================== ==================

Not checked here: the DRC of the kit's deck beyond what the sign-off's drc check runs (macros are
black boxes).
