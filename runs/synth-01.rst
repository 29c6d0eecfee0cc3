synth-01: first synthesis of the full top
=========================================

The first synthesis of ``dssm`` at the slow corner, with LVT and SLVT cells, registers kept by
name, and clock gates kept and inferred. The RTL was still being completed, so the figures are
those of the sources of this run and will move.

========================= ============ ============
Figure                     ANTENNAS=4   ANTENNAS=3
========================= ============ ============
Cells                      35,606       35,111
Registers                  9,875        9,739
Area with macros (um2)     24,648.8     21,222.5
Cell area (um2)            5,408.8      5,369.5
Estimated slack (ps)       -29          -27
========================= ============ ============

Synthesis gave 52 inferred clock gates for 574 register bits, beside the gates that the RTL
instantiates. The SLVT share was under 5% of the cells.

The estimate's latest path ran from ``ahb_hresetn`` into the first stage of
``u_regs.u_sync_config_loaded``. That path is in the ``fab_clk`` domain, and placement timed
it with more than 1 ns to spare, so nothing was changed for it. The next paths were the twiddle
index logic of ``u_fft_pipe.u_twiddle1``, about 20 gates deep with 26 ps to spare.

The cell count is well below the 51,000 of the plan's estimate. The outline is sized from this
netlist (53% at the start gives a core of 198.7 x 238.4 um), so the next synthesis of the
finished RTL sets it again.

Not checked here: hold, the fast corner and the RTL's own function.
