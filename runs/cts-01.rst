cts-01: first clock trees and repair in both modes
===================================================

The first clock tree run on the placement of place-05 (RTL at a980923, 37,553 cells
after placement). Both clocks are built from their north-edge ports. Port buffers go in first
(144 inputs and 80 outputs, with ``test_mode`` buffered by hand because case analysis holds it),
and 156 of the 208 clock gates are moved to the middle of the sinks they drive, so that each gate
stands at the root of its own subtree. The tree is estimated on M5 (19 ohm/um) in place of the
platform's clock value of 51 ohm/um.

From this stage on the flow times four scenes: each of the modes ``func`` and ``shift`` at the
SS and the FF corner. The constraints are read again after the tree, so that the port budgets
count from the mean clock arrival.

The tree as the builder reported it at SS::

    core_clk  Latency 276.6 - 297.1 ps, skew 20.5 ps, largest slew at a register 32.6 ps, wire 21256 um
    fab_clk   Latency 142.4 - 144.7 ps, skew 2.3 ps, largest slew at a register 29.8 ps, wire 376 um

``scripts/clock_report.tcl`` on the saved DEF, placement wires, SS:

========== ======= ======== ========= ======== =========
Clock       Sinks   Min ps   Mean ps   Max ps   Skew ps
========== ======= ======== ========= ======== =========
core_clk    9,722    288.5     301.9    318.7      30.2
fab_clk       157    142.7     145.9    151.2       8.4
========== ======= ======== ========= ======== =========

The nine macro clock pins, each behind its wrapper's clock gate, arrive between 13.9 ps before
and 1.8 ps after the mean of the registers (``u_dl512`` earliest), so they sit on the register
tree and not on a tree of their own.

The tree alone cost setup margin and opened hold, mostly at the macro inputs and on the shift
paths. Repair then ran setup at SS and hold at FF with a 10 ps margin, with the ``HB`` delay cells
freed for hold only.

============================ ============ ==========
Figure                        tree built   repaired
============================ ============ ==========
Setup WNS, func SS (ps)          2.2         21.2
Hold WNS, func SS (ps)         -44.1         10.4
Hold WNS, func FF (ps)         -35.3          9.6
Hold WNS, shift FF (ps)        -35.3          9.6
Hold cells                         0        3,396
Area with macros (um2)        26,161       26,380
============================ ============ ==========

The hold cells are 2,100 ``HB1xp67``, 524 ``HB2xp67``, 532 ``HB3xp67``, 127 ``HB4xp67`` and 113
buffers. The flow's own fanout limit of 32 is broken by a few leaf buffers of the tree (up to
49 loads). That limit is set for the transform registers, and sign-off sets none, so the tree
was left as it is.
