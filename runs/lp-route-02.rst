lp-route-02: release 1.3's port arcs against the drop-in rule, layouts 6 to 12
==============================================================================

Run lp-route-01 left release 1.3 with 263 of 878 port arcs at SS and 191 at FF more than 5 ps
above release 1.1's (``make lp-drop-in``). This run, on 2026-12-22, looked for the causes on the
paths themselves and changed the routed repair (``flow/eco.tcl``) of levels that load drop-in
scenes. Release 1.0 to 1.2 load none, and run the eco stage as before. Layouts 6 to 9 were built
whole in ``build/lp`` by ``make lp-views`` at 8 threads; the trials of the eco stage alone ran in
scratch folders from the routed stage of layout 5 or of the trial build. Layout 12 is the release
candidate, built by the flow of commit 649bb83, whose text views are ``views/1.3`` at commit
d632fab; layout 9 (flow of c8c0861, views at 5e37888) and layout 10 (c9f880b, views at 95eb765)
were candidates before it.

Causes found
------------

* The routed setup repair gave up on the drop-in scenes. Its log sets the far ends apart and
  marks further steps as gaining less than they cost; it resized 8 cells, and the worst drop-in
  setup slack at SS stayed at -106 ps. With the router's own option for the price of area against
  period at 10 and at 30 (two trials of the eco stage), it resized 8 and 28 cells and the worst
  slack was unchanged. Not kept.
* The port taps measured each group's arrival on the placement estimates that the root trim
  leaves, not on the extracted parasitics that their comment names. On layout 5 they put the three
  gated groups of ``nr_data``'s registers 11 ps late; on the extracted SPEF of the trial build
  below, OpenSTA puts them 12 ps early (``u_nr_ingest.u_parser.hold_data[57]``: 258.3 ps against
  release 1.1's 270.1 ps, mean of early and late at SS), and the setup arcs of ``nr_data`` had
  risen by about that much.
* The taps' BUFx6f buffers gave small groups a faster clock edge than release 1.1's: 9.7 ps of
  clock slew at ``u_lte_ingress.valid_q`` against 26.3 ps, 13.6 ps at ``antenna_q[0]`` against
  23.6 ps (SS, layout 5). The registers' setup and hold times follow that slew: the library hold
  time on the worst early path into ``antenna_q[0]`` is +3.6 ps against -8.7 ps in release 1.1,
  and the window of ``lte_antenna[0]`` (setup plus hold requirement) grew by about 16 ps, which
  no shift of clock or data takes back.
* Most input ports of the ingest units reach their registers through chains of hold buffers, both
  in release 1.1 and in release 1.3; the setup repair cannot shorten a hold buffer.

Changes
-------

``flow/eco.tcl``, ``flow/port_clock_taps.tcl``, ``flow/drop_in.tcl`` and the new
``flow/drop_in_sizing.tcl``:

* The SPEF is read again between the root trim and the port taps.
* Under drop-in scenes a group is tapped where its ports miss their budgets, and the tap and
  buffer are chosen by the ports' misses in the drop-in scenes, each group held within 6 ps of
  release 1.1's arrival or no further off than before (``port_tap_spread``). A hold miss counts
  only beyond the setup slack that the hold repair may spend on padding.
* Drop-in sizing, between the setup and the hold repair: the cells of each port's worst late path
  in the drop-in scenes go to a faster drive or threshold voltage, and hold buffers to shorter
  ones, one at a time, while the port's hold and the hold through each changed cell stay at the
  margin plus 2 ps (``drop_in_sizing_spare``) or where they were.
* A second round of drop-in sizing and hold repair on the extracted parasitics of the first, since
  the rerouted wires of the changed cells moved some port slacks by about 20 ps: in a trial of the
  eco stage, ``ahb_hrdata[27]`` went from +3.4 ps setup and +12.3 ps hold in the drop-in scenes at
  sizing to +19.0 ps and -9.2 ps after routing and extraction.
* Drop-in centering (``flow/drop_in_centering.tcl``), after the hold repair of each round: the
  hold repair aims at its margin, and on layout 9 it left unpadded the ports whose setup slack
  could not pay for all of it, though the rule's 5 ps would take them (``eg_data[14]``: +5.2 ps
  of setup and -3.4 ps of hold under the rule itself). Each port under the rule on either side
  gets a faster master on its late path or a slower one on its early path (a smaller drive, the
  higher threshold, a longer hold buffer), while the setup and hold through each changed cell
  stay at the repair's margins, until both of its slacks under the rule reach +1 ps
  (``drop_in_centering_target``).
* A ladder of delay steps for both (``BUFx4f``, ``BUFx3``, ``BUFx2``, ``HB1xp67`` to
  ``HB4xp67``, each at SLVT and LVT), so that a buffer may become a hold buffer and a hold buffer
  a shorter one or a buffer, in steps smaller than a hold buffer.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 56 18 18

   * - Layout
     - Change
     - Drop-in misses SS / FF
     - Drop-in scenes, worst setup / hold at SS
   * - 5
     - release candidate of run lp-route-01
     - 263 / 191
     - -106.4 / -3.9 ps
   * - trial
     - sizing (setup only, its guards read by instance name) and taps by budget, no second round;
       built at 3 threads by a check's make call
     - 232 / 134
     - 
   * - 6
     - taps on extracted arrivals and by budget, sizing with its guards on the timer's pins, second
       round
     - 213 / 117
     - -30.8 / -7.3 ps
   * - 7
     - hold buffers in the sizing
     - 208 / 111
     - -30.8 / -2.8 ps
   * - 8
     - sizing by the ports' misses on their late and early paths
     - 213 / 109
     - -30.7 / -2.6 ps
   * - 9
     - layout 7's flow again
     - 208 / 111
     - -30.8 / -2.8 ps
   * - 10
     - centering after each hold repair, the release candidate
     - 186 / 99
     - -30.4 / -2.4 ps
   * - 11
     - centering may also resize the scan flip-flop that launches an output
     - 186 / 103
     - -30.4 / -2.4 ps
   * - 12
     - layout 10 with the ladder of delay steps, the release candidate
     - 159 / 99
     - -27.6 / +0.1 ps

Layout 8 was not kept: more cells changed (102 against 91) for no fewer misses at SS. Layout 9
repeats layout 7 exactly, and a second build of layout 10's flow gave the same DEF and views.
Layout 11 was not kept: no fewer misses, and four more at FF. Before layout 10, the centering ran
as a trial of the eco stage alone on layout 9's routed stage at 3 threads: the ports off the rule
in the drop-in scenes (setup under -2 ps or hold under 8 ps) fell from 122 to 107.

On layout 9, ``signoff run signoff/dssm_lp.toml --only power,slack,clocks,electrical,frozen,record``
(own ``--out``, 6 threads) passed: power 45.455 mW (layout 5: 45.477 mW), setup +53.1 ps, hold
+12.2 ps. On layout 10 the same run passed with 45.456 mW, +53.1 ps and +12.2 ps, and on layout
12 with 45.463 mW, +53.1 ps and +12.2 ps (``hold_slack_ns`` 0.012158). In layout 12 the sizing
changed 66 and 7 cells in its two rounds, the centering 94 and 55; the hold repair added 1,029
and 165 hold buffers (layout 5: 1,049 in its one round). The mean clock arrival at the port
registers is within 5 ps of release 1.1's (``core_clk`` -3.6 ps at SS and -0.7 ps at FF,
``fab_clk`` +0.0 and -0.4 ps), the LEF, SDC and scan definitions are those of layout 9, and the
LEF and scan definitions those of layout 5. The five resized spare flip-flops are the same. A
second build of layout 12's flow, after a change of comments only, gave the same DEF and views.

.. image:: ../doc/images/layout_lp_2.png
   :width: 360

Layout 12 (``make lp-make-readme-image README_IMAGE=doc/images/layout_lp_2.png``).

What stays
----------

159 arcs at SS and 99 at FF still break the rule on layout 12. By port and kind at SS:
``ahb_hrdata`` late clock-to-output 29, ``ahb_hwdata`` hold 28 and setup 4, ``eg_data`` early
clock-to-output 25, ``nr_data`` hold 17 and setup 9, ``lte_data`` hold 10 and setup 5,
``scan_in`` setup 10. At FF: ``ahb_hwdata`` hold 28, ``ahb_hrdata`` late 23, ``eg_data`` late 15.
The worst at SS: setup +40.4 ps at ``core_rst_n``, hold +22.4 ps at ``ahb_hwdata[10]``, late
clock-to-output +28.8 ps at ``ahb_hrdata[19]``, early clock-to-output +13.4 ps at
``eg_data[14]``. The register behind ``ahb_hrdata[19]`` drives 6.5 fF of wire on its output
where release 1.1's drove 0.8 fF (105 ps against 71 ps from clock to output at SS): it stands
farther from the inverter and the scan neighbour that it drives. The other registers were not
measured so.

The input ports of the ingest units and ``ahb_hwdata`` are limited by their windows, not by where
the windows sit: their setup and hold requirements together exceed release 1.1's by more than the
rule's 5 ps each way allows, or by less than one step of the cells at hand, because the clock
or data slew at their registers differs (on the
trial build, 58.8 ps of data slew at one of ``ahb_hwdata[7]``'s registers against 29.8 ps). Tapping ``nr_data``'s early groups onto
a buffer of their own would move them onto release 1.1's arrival, but every buffer tried widened
the windows by more than the shift gained, by the taps' own estimate. What would close them: port
registers on clock branches built to release 1.1's arrival and slew, and the last cell before
each port register sized for release 1.1's data slew. Neither was tried.

Other findings
--------------

* The SDC check (``make sdc-check``) was tried against the flow's own constraints timed in
  OpenSTA, instead of the flow's report, so that it would compare SDCs in one timer. It does not
  serve: the hand-off SDC differs from the flow's constraints by design (driving cells without a
  library, ``scan_en`` by a false path in shift), and OpenSTA gave 685.74 ps of shift setup at SS
  with the flow's constraints against 673.39 ps with the hand-off SDC. The check was left as it
  was, and its row stays on ``signoff/pending``.
* A whole sign-off of layout 5 with signoff 1.6d (``--out build/lp/signoff-22``, not recorded)
  left equiv and constrained open for the same reasons as run signoff-21, so both 'tool:' rows
  stay. Its faults check failed on two items because the fault runs copy the working tree, which
  held unfinished edits of the taps at the time; the run is not a sign-off record.
