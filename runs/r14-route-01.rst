r14-route-01: release 1.4 layouts of dssm and dssm_a5
=====================================================

Both levels laid out from release 1.4's sources on 2026-12-22 by the project's stage scripts at 8
threads (``make r14-layout``, ``make a5-layout``), about 7 minutes each. The machine was new, so
release 1.0's layout and release 1.1's ECO were built first (``make final``, ``make eco-final``).

The first layout of each level took the core size and pins that the floorplan derives from the
cell area. Its pins moved against the release it replaces (450 LEF lines of ``dssm`` differed
from ``views/1.1/dssm.lef``), and the derivative's die grew from 217.62 to 217.67 um. Neither
could replace its predecessor in a chip without a change of the chip's routing. The second layout
of each reads the core size and signal pins from the predecessor's LEF (``r14/settings.tcl``,
``a5/settings.tcl``), as release 1.3 does, and its hand-off LEF equals the predecessor's byte for
byte.

Routed repair report of the flow (``reports/5_2_eco.summary.rpt``):

================================= ============= ============= ============= =============
Layout                            func SS setup func FF hold  shift SS      utilization
================================= ============= ============= ============= =============
``dssm``, derived core and pins   +55.0 ps      +4.1 ps       +672.8 ps     56%
``dssm``, release 1.1's           +47.6 ps      +7.5 ps       +675.0 ps     56%
``dssm_a5``, derived              +25.9 ps      +5.4 ps       +682.6 ps     56%
``dssm_a5``, release 1.2's        +28.5 ps      +8.6 ps       +681.3 ps     56%
================================= ============= ============= ============= =============

The second layouts are the release. The sign-off's timing check on them gave setup +51.8 ps and
hold +7.1 ps for ``dssm`` (run signoff-26) and setup +40.9 ps and hold +9.8 ps for ``dssm_a5`` (run signoff-27).

Release 1.1's ECO stopped at its register list on this machine: the equivalence checker's default
search flagged its seven differences as truncated. One sweep of every compare point
(``tools/README.rst``) names the same seven registers and leaves no point undecided; the ECO then
added 204 cells and swept 49, as in run eco-02, and release 1.1's six text views came out equal to
``views/1.1/``.

The project's SDC check failed on the derivative's second layout at func SS setup, 34.07 ps in
OpenSTA against the flow's 28.5 ps. The flow's worst path (``u_twiddle3.rows_re3_q[0][20]`` to
``u_stage7.sample_q[16]``) has the same clock arrivals, slews and loads in both timers, but its
data arrive 16.4 ps later in the router's timer, 11.0 ps of it at OA332x2 ``_50671_`` from A1
falling (71.9 against 60.9 ps)::

    flow:  4    2.1   28.9   71.9  622.3 v _50671_/Y (OA332x2_ASAP7_75t_L)
    sta:   4    2.1   28.9   60.9  611.3 v _50671_/Y (OA332x2_ASAP7_75t_L)

Read in the router's timer, the hand-off SDC gives the flow's figures within 0.1 ps at all eight
scenes of both levels, so the check now compares there and only reads the SDC in OpenSTA for
warnings (commit 30ca2c6). With the setup uncertainty of ``core_clk`` set to 0 it fails (55.54
against 28.5 ps).
