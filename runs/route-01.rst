route-01: first global and detailed route
==========================================

The first route of the whole block, from the database of cts-01. Signals use M2 to M7 and the
clock tree M4 to M7, with M8 and M9 left to the supply mesh. The run stops on any overflow after
global routing. Fill and decap cells of both threshold flavours are placed before the detailed
route, so that the router keeps its spacing to them.

Global route ended with no overflow on any layer (7.05% of the tracks in use). Placement had
shown one track of overflow on one edge. The tightest spot is now over the east side of
``u_dl128`` (the macro spans 148.2 to 156.5 um in x and 176.0 to 204.0 um in y)::

    Tightest area (153.9, 185.8) (156.2, 188.1) um: 118% of what detailed routing can fill; 0.3% of the die is above 100%.

That spot lies over the macro, where its obstruction leaves only the upper layers, and the
detailed route closed it without a marker. Repair on the global routes took setup and hold back to
their margins, and the detailed route ended with no violation after eight iterations (2,821
markers after the first), in 5 s on 8 threads.

Hold at FF, ideal clocks on the placement and extracted wires once routed:

========================= ============ ========= =========== =========
Figure                     placed       tree      global      routed
========================= ============ ========= =========== =========
Setup WNS, func SS (ps)       39.9        21.2       18.2        26.8
Hold WNS, func FF (ps)       -13.7         9.6        4.2         7.7
Hold WNS, shift FF (ps)      -13.7         9.6        4.2         7.7
Overflow (tracks)             1            none       0           0
Router violations             .            .          .           0
Hold cells                    0          3,396      5,288       5,288
========================= ============ ========= =========== =========

The placed figure at FF was taken with both corners loaded on the placement, before the tree
(``u_egress.u_reorder.u_macro/addr_in[3]``, 58.0 ps required against 44.3 ps arrival). The
global column is before its own repair, which added 1,892 hold cells at a 5 ps margin. The
routed hold WNS is after extraction. The repair stage on the routed database found nothing to do.

Hold cells in front of each macro input, traced back from the pins of the final layout
(``scripts/hold_buffers.tcl``):

================================== ==================== ======== ============
Macro                               Master               Inputs   Hold cells
================================== ==================== ======== ============
``u_egress.u_reorder.u_macro``      fakeram7_2048x39        52         110
``u_fft_pipe.u_dl128.u_macro``      fakeregfile_64x64      142          90
``u_fft_pipe.u_dl256.u_macro``      fakeregfile_128x64     144          77
``u_fft_pipe.u_dl512.u_macro``      fakeram7_64x256        264         248
``u_fft_pipe.u_dl64.u_macro``       fakeregfile_64x64      142          53
``u_grid_bank.g_ant3.u_ant3``       fakeram7_2048x39        52          81
``u_grid_bank.u_ant0.u_macro``      fakeram7_2048x39        52          50
``u_grid_bank.u_ant1.u_macro``      fakeram7_2048x39        52          57
``u_grid_bank.u_ant2.u_macro``      fakeram7_2048x39        52          84
================================== ==================== ======== ============

That is 850 of the 5,288 hold cells. The other 4,438 sit mostly on the shift paths between scan
flops, which the ``shift`` scene at FF times with ``scan_en`` at 1. The plan expected three to
five cells on each macro input. Fewer were needed because the ``HB`` delay cells were freed for
hold, and many regfile inputs are tied off. The fakeram views are typical only, so the macro
figures are estimates.

The clock wire of the routed tree lies on M2 (2.2 mm), M3 (4.9), M4 (3.7), M5 (3.0), M6 (4.0) and
M7 (4.3). Weighted by length that is about 23 ohm/um, close to M5's 19, which the estimates use;
the leaf stubs on M2 and M3 pull it up.

Not checked here: the GDS and the sign-off checks, which signoff-01 ran on this layout.
