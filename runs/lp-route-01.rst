lp-route-01: the layout of release 1.3, from the first route to the release candidate
=====================================================================================

Release 1.3 is laid out in ``build/lp`` by ``make lp-views`` from the RTL of run lp-rtl-01, in
release 1.1's core (200.07 x 240.03 um) with release 1.1's pin shapes. Five layouts were routed
on 2026-12-21 and 2026-12-22, each judged by the sign-off command's power, slack, clocks,
electrical and frozen checks (``--only``, own ``--out``) and by the drop-in comparison with release
1.1 (``make lp-drop-in``). The last is the release candidate, built by the flow of commit c8aff5d
at 8 threads from the clock tree on (the stages before it at 5 threads, which gave release 1.0
and 1.1 the same files as 8 threads).

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 12 12 14

   * - Layout
     - Change
     - Power mW
     - Setup ps
     - Hold ps
     - Drop-in misses SS / FF
   * - 1
     - the first drop-in flow: release 1.1's core and pins, trims at the clock roots, port
       budgets as extra scenes of every repair after the tree
     - 45.404
     - +33.9
     - +12.2
     - not built
   * - 2
     - port budgets on extracted parasitics only, trim stages resized on the routed layout,
       every routed hold under 10 ps repaired
     - not run
     - 
     - 
     - 372 / not kept
   * - 3
     - groups of port registers tapped onto buffers of their own; the views check failed on
       tap nets named as their buffers, whose parasitics the SPEF did not carry
     - not run
     - 
     - 
     - 
   * - 4
     - taps renamed, leaf buffers left without loads removed, chain ends kept
     - not run
     - 
     - 
     - 305 / 238
   * - 5
     - release 1.1's port cells held with their nets, a new cell at the pin where the placement
       repairs had buffered the port
     - 45.477
     - +53.1
     - +12.2
     - 263 / 191

Layout 1's worst arcs came from the repair order. The tree read 25 to 47 ps late on placement
and global-route estimates, so the hold repair of the port budgets padded the port paths against
a clock that the routed tree no longer had, and the padding stayed. In layout 2 the output arcs
rose by up to 462 ps at large loads, because the hold repair had resized port buffers into
``HB1xp67`` delay cells, and the input pin capacitance rose by up to 6.7 fF (``core_rst_n``),
because hold cells went onto the port nets. Layout 5 keeps release 1.1's cell on each of 231
signal ports (217 kept, 14 new at their pins), and its worst pin capacitance gain is 0.41 fF.

Power estimates before detailed routing
---------------------------------------

``make power-estimate`` on layout 5 with the workload's activity, against the power check on its
final layout:

=================================== =========== ===========================
Stage and parasitics                 mW          Note
=================================== =========== ===========================
``3_3_place``, placement estimate    41.976      no clock tree yet
``5_1_route``, global route          46.527      1.05 mW above the check
``6_final``, power check             45.477      the sign-off figure
=================================== =========== ===========================

Power by kind of cell
---------------------

The power check of release 1.1 (``signoff run signoff/dssm_nr_trickle.toml --only power``,
48.664 mW, the figure of run release-1.1) and of layout 5, grouped by ``make power-groups``:

================================ ======== ======== ======== ======== ========
Group                             Cells    1.1 mW   Cells    1.3 mW   Change
                                  1.1               1.3
================================ ======== ======== ======== ======== ========
clock buffers above the gates     196      1.443    180      1.669    +0.226
clock buffers below the gates     631      3.093    667      2.568    -0.525
clock gates                       220      0.215    316      0.278    +0.063
hold cells, macro inputs          835      0.175    602      0.106    -0.069
hold cells, scan shift            4,144    0.201    480      0.016    -0.185
hold cells, functional            1,111    0.108    3,249    0.256    +0.148
registers                         10,536   11.454   10,658   9.254    -2.200
logic                             28,899   6.324    28,866   6.542    +0.218
macros                            9        25.651   9        24.787   -0.864
all                                        48.664            45.477   -3.187
================================ ======== ======== ======== ======== ========

The registers and the gated clock save 2.73 mW, most of it in the delay lines of stages 5 to 8
(``u_dl32`` falls from 2.226 to 0.635 mW), and the macros 0.86 mW from the accesses that the
frame window removes, close to the plan's 0.86 mW. The ungated clock buffers rise by 0.23 mW,
the clock pins of the entry gates and the trims among them. The hold cells of the scan shift
paths fall from 4,144 to 480 with the chains ordered by clock gate and arrival, and 2,138 more
functional hold cells, most of them on port paths for the port budgets, take back 0.15 mW.
Leakage is 1.234 mW against 1.233 mW.

Worst paths
-----------

Sign-off timing of layout 5 (``--only slack``):

===================== ========= =================================================================
Check                 Slack     Path
===================== ========= =================================================================
setup, func, SS       +53.1 ps  ``u_twiddle2.rows_re3_q[0][23]`` to ``u_stage5.sample_q[16]``
hold, func, FF        +12.2 ps  ``u_dl8.g_addressed.head_q[18]`` to ``head_q[2]`` (SI)
hold, func, SS        +28.8 ps  ``u_twiddle2.bypass_data3_q[7]`` to ``u_stage5.sample_q[7]``
output hold, func, FF +46.5 ps  ``u_egress.eg_data[5]`` to ``eg_data[5]``
setup, shift, SS      +675.6 ps ``u_regs.u_ahb.snapshot_index[0]`` to ``u_regs.u_core.select[9]``
===================== ========= =================================================================

The worst hold at FF is a scan shift path inside an addressed delay line, at the flow's 10 ps
margin plus 2.2 ps.

Drop-in comparison
------------------

``make lp-drop-in`` on layout 5: the mean clock arrival at the port registers is within 5 ps of
release 1.1's at both corners (``core_clk`` -4.0 ps at SS and -0.9 ps at FF, ``fab_clk`` -0.7 and
-0.8 ps), and every pin capacitance within 0.5 fF, but 263 of 878 port arcs at SS and 191 at FF
ask more of the chip than release 1.1's by over 5 ps. The worst by kind at SS:

================================ ========== =================
Arc                               Worst ps   Port
================================ ========== =================
input setup                       +110.7     ``scan_in[2]``
input setup (functional ports)    +58.0      ``ahb_haddr``
input hold                        +24.9      ``ahb_hwdata[14]``
late clock-to-output              +30.7      ``ahb_hrdata[2]``
early clock-to-output             +11.2      ``eg_data[26]``
================================ ========== =================

The misses have two causes. Groups of port registers sit up to 37 ps from release 1.1's arrival
on the new tree, and the taps move only the groups that a buffer on their own leaf, or on the net
in front of it, brings closer (16 groups in layout 5). Where a group stays off, the hold repair
of the port budgets adds delay at both corners, which widens the arc window beyond release 1.1's,
so setup and hold can miss on the same port. The scan inputs miss in the functional mode's arcs,
whose first flip-flops have other places and clocks than release 1.1's. The comparison fails, so
release 1.3 is not yet a drop-in for release 1.1.

.. image:: ../doc/images/layout_lp.png
   :width: 60%

Layout 5 (``make lp-make-readme-image README_IMAGE=doc/images/layout_lp.png``).

Not checked here
----------------

The DRC, LVS, IR, equivalence and the other checks of the whole sign-off are in run signoff-20.
Layouts 2 to 4 were not taken through the power check.
