ir-02: regfile grid on the current RTL
======================================

The RTL moved after ir-01 (fee7f0d and ced2cd4), so the flow was run again from synthesis with
the grid of ir-01. The detailed route then ended with 188 violations, all on M4 at the west
edge of ``u_dl256``, and extraction stopped on the shorts::

    violation type: Short
        srcs: net:_10054_ net:VSS
        bbox = (148.2620, 206.0640) - (148.2970, 206.0880) on Layer M4
    [ERROR RCX-0577] 37 faults of the layout; no parasitics are kept.

Diagnosis
---------

The signal pins of the fakeregfiles lie on M4 along the west edge of the macro (x 0 to 0.024 um),
and the M4 supply pins begin 0.024 um east of them in the 128x64 regfile. In signoff-03 a VSS
strap of the core grid crossed that edge on M5 (at x = 148.264 um over ``u_dl256``). The regfile
grid of ir-01 began its straps at 0.6 um, which left M5 free over the pin column. The router then
reached the pins from M5, and the M4 landing of each via met the end of a supply pin. ir-01 had
routed clean on a different netlist, so the fault depends on how the pins are reached.

Fix
---

The regfile M5 straps start at 0.044 um, so that the first strap lies over the pin column
exactly where the core strap used to be. The macros get eight straps per supply instead of
seven. The flow was run again from the grid, and sign-off was run with
``--only power,ir,grid,routing,drc`` (build/be-ir-02). All five checks passed::

    VDD  Worstcase IR drop: 8.30e-03 V   Percentage drop : 1.19 %
    VSS  Worstcase IR drop: 4.92e-03 V   Percentage drop : 0.70 %

================================= ============ ========= =========
Figure                             signoff-03   ir-01     ir-02
================================= ============ ========= =========
Static IR drop, VDD (%)              2.96        0.84      1.19
Static IR drop, VSS (%)              2.78        0.75      0.70
Drop at u_dl64, VDD (mV)            20.7         2.8       3.0
Setup WNS, func SS (ps)             35.4        28.8      33.9
Hold WNS, func FF (ps)               7.4         8.9       8.3
Hold WNS, shift FF (ps)              7.4         8.9       8.3
Overflow (tracks)                    0           0         0
Router and DRC violations            0           0         0
Cells                             44,361      44,760    44,182
================================= ============ ========= =========

Both rails are within the block's 1.5% share. The regfiles stay under 3.1 mV. The worst VDD
point has moved to the row ends just west of the halo of ``u_dl128`` (``rebuffer376`` at
146.9, 200.1 um, 8.3 mV). No M5 strap lies between x = 143.05 um and the halo at 147.16 um, so
those row ends are fed over 4.1 um of M1 and M2 rail. Two repair buffers now sit there. A strap pair at the halo edge would lower this
point. It was not tried, because the share is met and the point depends on where repair puts
its buffers.
