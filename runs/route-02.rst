route-02: scan outputs with one driver
=======================================

signoff-01 failed the structure check on the scan outputs::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

Synthesis ties the unstitched ``scan_out`` bits low through one buffer each, and each buffer's
output net carries the port's name (``scan_out[0]`` driven by ``_64222_``). Stitching moved the
port to the last flop of its chain but removed only tie cells that were left without loads, so
the buffer stayed with a net of the port's name. In the netlist that sign-off writes from the
DEF, that net and the port are one name with two drivers. The layout tool warned of it on every
stage (STA-3592).

Fix: the stitch step now removes a tie cell or buffer that drives nothing, with its net, and
follows the buffer's input back so that the shared tie-off goes too. The whole flow was run
again from the scan swap, with the clock tree options moved into the tool hook file, which left
them unchanged. Sign-off was then run on the logic, timing, layout and deck groups
(signoff-02), where structure passed with the ``[[allow]]`` entries of signoff-01.

============================== ========== ==========
Figure                          route-01   route-02
============================== ========== ==========
Structure items passed           3 of 6     7 of 7
Setup WNS, func SS (ps)            26.8       24.1
Hold WNS, func FF (ps)              7.7        6.8
Sign-off setup slack (ps)          31.8       27.5
Sign-off hold slack (ps)            7.9        7.3
core_clk mean latency, SS (ps)       .        261.0
core_clk skew, SS (ps)               .         27.3
Hold cells                        5,288      5,463
Hold cells at macro inputs          850        895
Placed cells                     43,647     43,845
============================== ========== ==========

The tree came out slightly different on the changed placement (core_clk 279.5 to 304.7 ps at
the tree step against 276.6 to 297.1), and setup after the tree fell to 10.1 ps before the route
repair brought it back. The differences lie within what a small change of placement moves.

signoff-02 also ran power and IR drop, which could not run in signoff-01, because the workload
run now passes on the final netlist: 51.6 mW, of which 27.9 mW in the macros (Liberty and the
stated macro powers), and 20.5 mV of static drop (2.92% against the limit of 3%), fed over the
M9 pins. The rtl check failed on 37 registers of ``u_egress``, because the RTL had moved on
(174bb7b resets the egress tag register) while this layout was built from a980923.
