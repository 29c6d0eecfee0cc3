signoff-01: first whole sign-off of the routed block
====================================================

The first ``signoff run`` of every check, on the layout of route-01 (RTL at a980923, flow
scripts not yet committed), with 8 cores. It took about 16 minutes, of which DRC was 951 s.

The layout, timing and deck checks passed: placement, macros, grid, routing, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, size, equiv and rtl. The
figures that matter to the layout:

============================== ===========
Figure                          signoff-01
============================== ===========
Setup slack, func SS (ps)           31.8
Hold slack, func FF (ps)             7.9
Hold slack, func SS (ps)            13.1
Clock latency, core_clk SS (ps)    259.2
Clock skew (ps)                     25.5
Port skew (ps)                      13.7
Clock slew at TT (ps)               24.8
Router violations                    0
DRC violations (judged rules)        0
Cell area (um2)                   7,005.0
Utilization (%)                     55.9
Placed cells                      43,647
============================== ===========

The flow's own extracted figures were 26.8 ps of setup and 7.7 ps of hold, so it reads within
5 ps of sign-off. The rtl check rests on 20,000 random cycles for 120 of 30,578 compare points
(the third row of the twiddle table after stage 2), and on proof for the rest.

Failures and their causes:

- structure, ``drivers``: the eight scan outputs read as driven twice. Synthesis drives each
  unstitched ``scan_out`` bit through a buffer whose output net has the port's name, and the
  stitching left that buffer in place after moving the port to the last flop of its chain. The
  stitch step now removes such buffers and their tie-off with them (route-02).
- structure, ``unread_input`` and ``constant_output``: 21 inputs that the interfaces leave unused
  (word-aligned AHB address bits, ``htrans[0]``, write data above bit 15, the zero bits 58 and 59
  of ``nr_data``) and ``eg_antenna[2]``, always 0 with four antennas. They are listed under
  ``[[allow]]`` with their reasons.
- crossings, ``reset/core_rst_n``: the raw reset reaches 1,232 register and clock gate inputs in
  functional mode. Synthesis mapped the ``test_mode`` mux of ``reset_synchronizer`` to an
  ``OA222x2`` with a consensus term, so ``core_rst_n`` stays in the cone of the core reset even
  though ``test_mode`` at 0 masks it. The RTL must keep that mux as a cell. The other nine crossing
  items, the synchronizers and the three qualified transfers of the register block, passed.
- bench, gatesim, coverage and mutants: five of the ten bench runs fail on the RTL, and the same
  runs fail on both netlists. power and ir could not run, because they take their activity from
  the workload run. goals could not be judged, because the workload run fails before it prints
  its figures.
- record: no row in ``runs/signoff.csv`` yet.

Each of these stands in ``signoff/pending``. The DRC deck ran on 105 of the die's 525 windows,
and the 45,994 markers in rules that stock blocks break too were not judged.
