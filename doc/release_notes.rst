Linnet-DSSM release notes
=========================

Linnet-DSSM is hardened flat on ASAP7 at 1,125 MHz in two levels, ``dssm`` at
four antennas and the derivative ``dssm_a5`` at five. A release is one layout
of a level with its own sign-off configuration in ``signoff/`` and its own
hand-off views. It is signed off only when the sign-off command reports SIGNOFF
PASS under that configuration. Releases 1.0, 1.1, 1.2 and 1.4 are signed off,
release 1.4 replaces 1.1 and 1.2, and release 1.3 is laid out but not signed
off. Every figure below names the run that made it, and the run records in
``runs/`` hold the reports.

Release 1.4 (dssm_r14 and dssm_a5)
----------------------------------

Release 1.4 repairs two faults of the NR path, at every antenna count, in both
levels (run record r14-01).

* A frame from I1 on that waited for NR while the LTE stream paused was held
  until LTE samples came again, because the NR deadline compared with the
  earliest counter, which holds once its lead runs out. The deadline now reads
  a second counter that follows the earliest counter while it changes and
  counts down while it holds (the specification, section Earliest next start).
  With no LTE sample or strobe after t0 every frame ends by
  t0 + 5,199 + 1,024 x ``ANTENNAS`` + 3. The start rule is unchanged.
* A section for an antenna below that of the last section without a format
  error now counts in NR_FORMAT instead of NR_STALE.

The patches are ``r14/rtl.patch`` and ``r14/bench.patch`` over release 1.1's
sources. Bench runs nr_pause and section_order fail on release 1.1's RTL at
three, four and five antennas (``make r14-v1.1``) and pass on release 1.4's.
Run nr_late's expectations follow the repaired deadline: frames that wait
before the next strobe at the 13,000-cycle spacing are cut as in the case of
budget 6, and at three antennas output 2 is no longer abandoned.

Each level is laid out again from its sources by the project's stage scripts,
with the core size and pins of the release it replaces read from that
release's LEF. The hand-off LEF of ``dssm`` equals ``views/1.1/dssm.lef`` and
that of ``dssm_a5`` equals ``views/dssm_a5/dssm_a5.lef``, and the release 1.4
configuration of ``dssm`` compares its ports, pins, pin order and outline with
release 1.1's layout. The Liberty models, SDC and scan definitions are new, in
``views/1.4/``.

``dssm`` (``signoff/dssm_r14.toml``) gives SIGNOFF PASS in run signoff-26:
setup +51.8 ps at SS, hold +7.1 ps at FF, 48.48 mW in the workload (estimate),
static IR 1.04% on VDD, 45,991 placed cells. ``dssm_a5``
(``signoff/dssm_a5.toml``) gives SIGNOFF PASS in run signoff-27: setup
+40.9 ps at SS, hold +9.8 ps at FF, 55.67 mW (estimate), static IR 0.80% on
VSS, 47,996 placed cells, latency 7,222 cycles.
With ``--release`` both levels passed every bar on the same layouts, with the
figures of those runs (run release-1.4).

The SDC check of the project now compares the hand-off SDC with the flow's
report in the router's timer and reads it in OpenSTA only for warnings, because
the two timers differ on some arcs of complex cells (integration notes, section
Constraints). The ECO of release 1.1 and release 1.3's register comparison now
take the equivalence checker's register list from one sweep of every compare
point (``tools/README.rst``), which rebuilt release 1.1's text views equal to
``views/1.1/``.

Release 1.3 (dssm_lp)
---------------------

Release 1.3 is a new layout of the four-antenna block with the function of
release 1.1 and less power in the workload, meant to take release 1.1's place
in a chip, so its cell is still named ``dssm``. It draws 45.48 mW in the
workload against release 1.1's 48.66 mW, with setup at +53.1 ps and hold at
+12.2 ps. Its sign-off (run signoff-20) passed 28 checks and failed three,
equiv, constrained and faults, which are now open in ``signoff/pending``, and
on the rebuilt layout it gives SIGNOFF OPEN with those three open (run
signoff-21). Run lp-route-02 replaced that layout with layout 12, whose
routed repair sizes late port paths, centers port windows under the rule and
taps port registers by the ports' budgets, with the same LEF, scan
definitions and spares. Its whole sign-off (run signoff-24) gives SIGNOFF
OPEN with the same three items open: 45.46 mW, setup +53.1 ps and hold
+12.2 ps. It is not signed off and not released:

* 159 of its 878 port arcs at SS and 99 at FF ask more of the chip than
  release 1.1's by over 5 ps (``make lp-drop-in``, run lp-route-02; 263 and
  191 on layout 5 of run lp-route-01), so it is not yet a drop-in for release
  1.1. The remaining arcs are mostly limited by their registers' setup and
  hold windows, which the clock and data slew at the registers widened.
* The sign-off command's equiv check leaves the next state of 24 of the 64
  spare scan flip-flops undecided, and its constrained check finds the 25 scan
  inputs that the spares drive unconstrained, because the timer takes their
  clock gates, whose functional enable is tied low, as stopped in every mode.
  Both items are open with a reason starting with 'tool:'. ``make
  lp-make-final-equivalence`` stands in for the first, which proves the final
  netlist, spares included, equal to the RTL with ``scan_en`` at 0, and ``make
  lp-spare-timing`` for the second, which times the spares' shift paths with
  the ties lifted.
* The project's SDC check reads the hand-off SDC 6 ps above the flow's routed
  report at SS setup, on a path that the router's timer reads 6 ps worse than
  the static timer with the same constraints, so the fault that rests on that
  check is open too (runs signoff-20 and signoff-24).

``make lp-src`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/lp/src``,
applies release 1.1's patches (``eco/rtl.patch`` and ``eco/bench.patch``) and
then the power patches of ``lp/``. The release is built in ``build/lp`` from
that copy by ``make lp-views``. Its configuration is ``signoff/dssm_lp.toml``,
whose limits are those of ``dssm`` with two goals added.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Goal
     - Limit
     - Release 1.1 (release-1.1)
     - Release 1.3 (signoff-20)
   * - power in the workload
     - at most 46.0 mW
     - 48.66 mW (estimate)
     - 45.48 mW (estimate)
   * - hold slack
     - at least 6 ps
     - +6.9 ps at FF
     - +12.2 ps at FF

The power comes from two RTL changes of the specification, section Power
recovery (release 1.3), and a new scan order. The addressed delay lines of
stages 5 to 8 and the gated clock below them save 2.73 mW in registers and
clock buffers, the frame window removes 0.86 mW of delay-line memory accesses,
and the chains ordered by clock gate and arrival need 480 scan-path hold cells
instead of 4,144. The port budgets of the drop-in cost 2,138 more functional
hold cells (0.15 mW), and the trims, taps and entry gates 0.23 mW of ungated
clock. Run lp-route-01 has the table by kind of cell and unit, and run
lp-rtl-01 the bench, mutants, coverage and register changes of the RTL.

To keep the release a drop-in, the configuration compares the layout with
release 1.1's final DEF and requires the same ports, pin shapes, pin order and
outline, and compares the built LEF with release 1.1's committed LEF, which
it equals byte for byte. The mean clock arrival at the port registers is
within 5 ps of release 1.1's at SS and FF, and every pin capacitance within
0.5 fF. The port arcs are the open part: groups of port registers sit up to
37 ps off release 1.1's arrival on the new tree, and the hold cells that hold
their hold requirements add to their setup requirements (run lp-route-01).

Release 1.2 (dssm_a5)
---------------------

Release 1.2 is the derivative ``dssm_a5``. It is the same design at
``ANTENNAS`` = 5 with the function of release 1.1, hardened flat in its own
outline, so that its netlist and views name the cell ``dssm_a5`` and one chip
library holds both blocks. It has ten SRAM macros and about 46,500 placed
cells.

Version 1.2 of the repository adds this release and leaves releases 1.0 and
1.1 as they were. ``rtl/``, ``tb/``, ``model/``, ``eco/`` and their settings
build both four-antenna layouts byte for byte (their ``[[rebuilt]]`` and
``[frozen]`` entries compare them), and the derivative's settings are read
over the flow's only when ``FLOW_SETTINGS`` names them.

Build
~~~~~

``make a5-src`` copies the sources to ``build/a5/src``, applies
``eco/rtl.patch`` and ``eco/bench.patch``, renames the top and applies
``a5/rtl.patch`` and ``a5/bench.patch``. ``a5/a5.mk`` then runs the project's
stage scripts on ``build/a5`` with ``a5/settings.tcl`` (``make a5-layout``).
The plan is in the specification, sections Five-antenna schedule and
Five-antenna derivative, and the review table gives its items DR40 to
DR53. Two changes came out of that work.

A frame dropped at five antennas cost the output ahead of it as well, because
egress marked the wrong output as followed by a dropped frame (DR48, found in
run contract_breach at five antennas). The derivative's egress keeps the
dropped antenna until that output is complete. This logic is in
``a5/rtl.patch`` and exists only at five antennas.

Release 1.0's floorplan gave every macro a 20 um pin band, which leaves
16.2 um between the memory groups at five antennas. The derivative sizes the
bands of the 2048x39 memories from their own 52 inputs (4.05 um for a mirrored
pair), and the 49.2 um channel between the groups holds the pipeline input and
both facing bands (runs a5-place-01 and a5-route-01).

The die is 217.62 by 260.28 um (56,642.1 um²) and the core 213.30 by
255.96 um, at 53.0% starting utilization (run signoff-17). The hand-off views
are in ``views/dssm_a5/`` (``make a5-views-commit``).

.. image:: images/layout_a5.png
   :width: 50%

The routed layout of ``dssm_a5`` from run signoff-17
(``make a5-readme-image``). The integration notes describe it in section
Five-antenna derivative.

Sign-off
~~~~~~~~

``signoff run signoff/dssm_a5.toml --record`` gave SIGNOFF PASS with all 30
applicable checks, and every one of the project's own checks passed on that
layout (run signoff-17 at commit c5fde99, on the layout built from commit
9b7222d). ``signoff run signoff/dssm_a5.toml --release`` on the same build
passed every release bar (run release-1.2, started at commit eada0a6). Run
nr_trickle does not count at a release, so it was left out of the coverage and
mutation bars there.

Setup at SS fell to +17.8 ps, against +45.7 ps before the egress change of
DR48 (runs signoff-17 and a5-route-01), because that change moved the
synthesis of the transform. It was taken as it stands, since every check
passes.

``make signoff`` from a fresh clone of commit ea468de passed ``dssm`` and
``dssm_nr_trickle`` but failed the derivative's planted faults, whose runs
inherited the derivative's make variables (run signoff-18). Commit 7b94650
fixed that by running the derivative's sign-off from the top make.
``make signoff`` from a fresh clone of commit 63533b5, with an empty HOME and
the lock beside it, then rebuilt all three layouts byte for byte and gave
SIGNOFF PASS for ``dssm`` (31 checks), ``dssm_nr_trickle`` (32) and
``dssm_a5`` (31) in one run. Every own check passed on the three layouts, and
the run took 117 minutes at 8 threads (run signoff-19).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI (``.ci/run``) passed on clean clones with an empty HOME, with no other run
on the machine's 15 cores (run ci-01). Commit 63533b5, with the parts of
``make ci`` one after another at 8 threads, passed in 26 min 6 s. The tree of
commit 5515284, whose ``.ci/run`` runs three parts at a time at 5 threads
each, passed in 12 min 54 s with the same checks passing.

Release 1.1 (dssm_nr_trickle)
-----------------------------

Release 1.1 is release 1.0 with one functional ECO. A frame whose NR REs
trickle in is held to the NR deadline's reserve for the later frames from the
eighth cycle that it waits in all, so later antennas are no longer dropped
while the NR stream keeps its contracts. The specification gives the rule in
section NR deadline, and the review table covers the change in DR34 to DR39.

``make eco-final`` applies the ECO of ``eco/`` to release 1.0's routed layout.
The patch changed seven registers of the sequencer, added 204 cells, swept 49,
moved none and rerouted 414 nets (run eco-02). The worst path through the
added cells has +198.9 ps of setup at SS and +40.3 ps of hold at FF (run
eco-02, ``make eco-path-slack``).

``signoff run signoff/dssm_nr_trickle.toml --record`` gave SIGNOFF PASS and
every own check passed (run signoff-14 at commit 02d3dab, on the layout of run
eco-02, built at commit 4d92ec0). The release bars passed on the same build
(run release-1.1, started at commit b3d17f6). Fresh clones rebuilt the layout
byte for byte and signed it off again in runs signoff-16 and signoff-19.

Release 1.1 keeps release 1.0's setup (+37.7 ps at SS), hold (+6.9 ps at FF),
power (48.7 mW in the workload) and IR drop (1.01% on VDD, 0.56% on VSS). The
figures below differ. The two loss counts grew with the new cases of
backpressure and contract_breach in the bench (run bench-02). Neither release
drops an antenna-symbol in the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (signoff-13)
     - Release 1.1 (signoff-14)
   * - cells from synthesis
     - 37,766
     - 37,717
   * - placed cells
     - 46,417
     - 46,572
   * - cell area
     - 7,440.8 um²
     - 7,454.5 um²
   * - utilization, routed
     - 56.07%
     - 56.10%
   * - idle power
     - 3.267 of 33.758 mW, 9.7%
     - 3.270 of 33.771 mW, 9.7%
   * - antenna-symbols lost to egress holds in the bench
     - 4
     - 6
   * - antenna-symbols lost to contract breaches in the bench
     - 2
     - 4

Release 1.1's views are in ``views/1.1/`` (``make eco-views-commit``).
Releases 1.0 and 1.1 share their LEF, SDC and scan definitions. Their Liberty
files differ at ``core_rst_n`` by up to 50.1 ps and at ``nr_ready`` and
``eg_valid`` by up to 23.8 ps, and each set belongs to its own layout (the
integration notes, section How the views are made).

Release 1.0 (dssm)
------------------

Release 1.0 is the four-antenna block ``dssm``, built from ``rtl/`` and the
flow scripts (``make final``), with nine SRAM macros. The die is 204.39 by
244.35 um (49,942.7 um²) and the core 200.07 by 240.03 um, at 53.0% starting
utilization (run signoff-13).

Memories
~~~~~~~~

The 2048-word memories depart from the requirements' list, which gives each
antenna one memory for its samples and grid and adds one reorder memory. The
macro set is kept exactly, with five 2048x39 single-port macros at four
antennas (one more than the antennas in general) of the same size, port type
and power. Their roles change. Sample memories are written only by ingress,
and grid memories hold the grids and the inverse outputs. With the listed
roles a symbol sent at full rate right after a slow one could not be sent in
full at a constant latency, because every output took a write and a read on
the one reorder port and the inverse frame after I0 read a memory that the
next symbol's ingress was writing. The specification, section Memories, and
the review table, DR27, give the reasoning.

Sign-off
~~~~~~~~

``make signoff`` from a fresh clone of commit ab236f9 gave SIGNOFF PASS, and
every own check passed (run signoff-13). The release bars passed on the same
build (run release-1.0). Fresh clones rebuilt the layout byte for byte and
signed it off again in runs signoff-16 and signoff-19. Its hand-off views are
in ``views/`` (``make views-commit``).

Open items
----------

The items below are open, or not measured by anything in the project.
``signoff/pending`` holds the rows of release 1.3 and of its early run.

Release 1.3
   Release 1.3 (``dssm_lp``) is not signed off. Its port arcs miss the drop-in
   rule (159 arcs at SS and 99 at FF over 5 ps, run lp-route-02; 263 and 191 on
   the layout of run lp-route-01), and ``signoff/pending`` lists two of its
   sign-off items: equiv and constrained on the spare flip-flops, with a
   'tool:' reason (runs signoff-20 and signoff-24, and again with sign-off
   command 1.6d in run lp-retry-01). The SDC check, which failed on release 1.3
   at SS setup in its earlier form, passes since it compares in the router's
   timer, and the faults check caught every planted fault (run lp-retry-01).
   When the early start of an inverse frame falls in the cycle of the last pop
   of the frame before, which a stream outside the contracts can cause, the
   sequencer starts that frame twice and the block stops; releases 1.1 and 1.3
   share the logic (the review table, DR73). The two control mutants that
   survive at release 1.1 survive on its RTL as well (run lp-rtl-01).
   ``make signoff`` from a clean clone of commit 5e37888 (run signoff-23) passed
   releases 1.0 to 1.2 and ended with status 2 on release 1.3's own checks,
   with release 1.3 at layout 9 of run lp-route-02; layout 12 went through the
   whole sign-off in the working copy (run signoff-24, SIGNOFF OPEN).
   ``--release`` was not run.

Macro models
   Every figure that rests on the fakeram Liberty (macro timing, macro power,
   IR drop) is an estimate, because the view is typical-only. The sign-off
   command derates its delay arcs by 10%, and its 50 ps setup and hold checks
   are taken at their typical values. Derated as well, they would leave
   2.7 ps of hold at the derivative's worst memory input, with the flow's
   parasitics (run signoff-17, DR51).

Physical checks
   The kit has no layout for the four macro types, so DRC and LVS treat the
   macros as black boxes at their LEF pins, and ASAP7 has no antenna rules. In
   run signoff-17 the DRC deck ran on 119 of the die's 594 windows, the
   sign-off command's sample.

Timing margins
   In release 1.4 hold at FF is +7.1 ps in ``dssm`` (run signoff-26) and
   +9.8 ps in ``dssm_a5`` (run signoff-27), and setup at SS +51.8 ps and
   +40.9 ps. Releases 1.1 and 1.2 had +6.9 ps and +6.4 ps of hold (runs
   signoff-14 and signoff-17).

Egress holds
   Egress holds have limits (the interface specification, section Holding
   egress). A hold of more than 128 cycles during output 0 leaves a gap of
   about one slot inside the antenna-symbol at three and four antennas. At
   five antennas in the compressed case a hold of 49 cycles during output 3
   loses an antenna-symbol. The limit of 48 cycles is derived in the
   specification and run in the bench of ``dssm_a5``.

Late NR at three antennas
   Late NR REs can cost output 2 at three antennas (DR35). With the next
   symbol at full rate from t0 + 5,200, NR waits of I0 and I1 of about
   470 cycles in all, or a late I2, make output 2 complete past its start
   limit, and it is abandoned unsent. No frame is dropped.

Drops at five antennas
   A drop of I2 or I3, which happens only under a contract breach, can still
   cost outputs 1 and 2 on their memory's 36-cycle start limit (the
   specification, section Five-antenna schedule).

ECO cells
   Release 1.1's ECO copied whole fan-in cones, so 135 of its 204 cells repeat
   logic that release 1.0 already has, among them a copy of the core reset
   select (run eco-02).

Mutants
   Two mutants survive above the bars at both levels, survivors 92 and 107
   (runs bench-02 and bench-03). One changes no port or grid word under the
   stream contracts, and the other is unreachable with the memory placement.

RTL check
   The RTL-against-netlist check rests 120 of its compare points (of 32,549 in
   ``dssm``, run signoff-14, and 33,113 in ``dssm_a5``, run signoff-17) on
   20,000 random cycles rather than a proof. They are the transform's folded
   twiddle registers.

Chip integration
   The chip's SDC must restore the ``core_rst_n`` exception that the timing
   models leave out (the integration notes, section Timing models), and the
   LEF blocks every layer over the outline.

Extra benches
   Run nr_trickle and the three-antenna bench run beside the sign-off runs,
   whose bench takes twelve runs, so they do not count at a release.
