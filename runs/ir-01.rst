ir-01: power grid over the delay-line regfiles
==============================================

signoff-03 measured 2.96% of static drop on VDD, against the 3% limit and the block's 1.5% share
of it (integration notes, section IR drop)::

    drop/VDD  2.9586 % (at most 3), 20.7 mV at u_fft_pipe.u_dl64.u_macro (180.7, 225.504)
    drop/VSS  2.7767 % (at most 3), 19.4 mV at u_fft_pipe.u_dl64.u_macro (180.7, 225.504)

Diagnosis
---------

The drop follows the macro currents. With the activity of the workload, ``u_dl64`` draws 5.45 mW
(7.8 mA), twice each of ``u_dl128`` and ``u_dl256`` and more than any SRAM. Its 20.7 mV over
7.8 mA is a path of about 2.6 ohm from the M9 pins, close to that of ``u_dl128`` (9.7 mV over
4.0 mA). The path, read from ``ir/VDD.current.csv``, was the same for all three regfiles:

* The 8.36 um wide macro lay under exactly one VDD strap of the 5.4 um M5 pitch. Every M4 supply
  pin reached it through one 2-cut V4 via.
* That strap met five M6 straps over the macro, each through a 2-cut V5 via (5.9 ohm), carrying
  1.4 to 2.1 mA each.
* The M6 straps ran 2.8 um west to the one M7 strap near the macro, and M7 rose up to 10 um to
  the only M8 strap over it, at the 21.6 um mesh pitch.

The standard cells above 10 mV all sat around the regfiles (up to 14.3 mV at
``clkbuf_0__10587_``, between ``u_dl256`` and ``u_dl64``), because they share that M7 and M8.
Away from the north-east corner the cells stayed under 6 mV.

The drop was solved again on the signoff-03 layout, with its powers and the kit's resistances,
for each change alone (the same solver as sign-off, on the database with the grid rebuilt):

================================== ============ =============
Grid                                VDD (mV)     u_dl64 (mV)
================================== ============ =============
signoff-03                          20.7         20.7
regfile straps only                  7.7          6.5
M8 and M9 at 10.8 um only           14.5         14.5
both                                 6.0          2.8
M7 at 10.8 um as well                6.0          2.8
================================== ============ =============

Fix
---

The regfiles get a macro grid of their own in flow/pdn.tcl: M5 straps at a 1.08 um pitch (eight
per supply, each with a V4 via on every M4 pin), M6 at 2.16 um and two M7 straps per supply,
joined to the M8 mesh over the macro. Widths and cut pitches are those of the core grid, whose
vias passed the deck. The M8 and M9 mesh goes from 21.6 to 10.8 um, which costs no signal track
because signals stop at M7, and puts an M8 crossing and an M9 pin over every regfile. M7 was
left at 21.6 um because a denser M7 gained nothing.

The flow was run through the GDS on the RTL of the working tree at the time. Global route
ended with no overflow and the detailed route with no violation. Sign-off was run with
``--only power,ir,grid,routing,drc`` (build/be-ir-01), and all five checks passed::

    VDD  Worstcase IR drop: 5.85e-03 V   Percentage drop : 0.84 %
    VSS  Worstcase IR drop: 5.26e-03 V   Percentage drop : 0.75 %

================================= ============ =========
Figure                             signoff-03   ir-01
================================= ============ =========
Static IR drop, VDD (%)              2.96        0.84
Static IR drop, VSS (%)              2.78        0.75
Drop at u_dl64, VDD (mV)            20.7         2.8
Power (mW)                          51.7        51.9
Setup WNS, func SS (ps)             35.4        28.8
Hold WNS, func FF (ps)               7.4         8.9
Overflow (tracks)                    0           0
Router and DRC violations            0           0
================================= ============ =========

The worst point is now a clock buffer east of ``u_dl128`` (``clkbuf_3_0__f_core_clk``, 5.85 mV),
and the regfiles are under 3.3 mV on either rail. The macro powers are Liberty's and the
assumed figures of the limits file, so the drop remains an estimate. The deck runs on 105 of the
die's 525 windows, and only one of them touched a regfile. The deck was therefore also run on
clips around ``u_dl64``, ``u_dl128`` and ``u_dl256``. Away from the clip edges it found markers
only in the rules that stock blocks break too. Timing here comes from the flow's own reports.
