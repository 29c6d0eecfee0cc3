signoff-04: the layout of d9d69e8 with the regfile grid and gated scan outputs
=============================================================================

The layout of ir-02 (RTL of ced2cd4, the power grid of ir-01 and ir-02) also carries a change
to the scan outputs. The reset simulation of the routed netlist had found ``scan_out[3]`` and
``scan_out[6]`` unknown in functional mode, because those chains end on datapath flops without
reset, while the RTL ties ``scan_out`` low. Stitching now drives each ``scan_out`` port through
an ``AND2x2_ASAP7_75t_L`` with ``scan_en``, created next to the port and legalized by detailed
placement. The port reads 0 in functional mode and carries the chain in shift. The scan table
and the floorplan check follow the chains through that gate, and through the buffers and pairs
of inverters that repair puts into the ``scan_en`` tree.

The bench still fails in the RTL (run nr_late, listed in signoff/pending), so sign-off was run on
the logic, timing, layout and deck groups (build/be-signoff-04)::

    SIGNOFF FAIL dssm (not signed off): 20 passed; failed: rtl; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The one failure is the comparison of the synthesized netlist with the RTL::

    fail registers: 120 of 10478 registers' next states differ from the RTL: u_fft_pipe.u_stage10.sample_q[0], ...
    fail macros: 112 of 964 macro inputs differ from the RTL: u_fft_pipe.u_dl256.u_macro/wmask_in[8], ...
    note: 22 registers of the RTL have no partner: u_fft_pipe.u_stage3.half_q[4], u_fft_pipe.u_dl128.write_mask[48], ...

It concerns synthesis of the new RTL and none of the layout. The equivalence of the routed
netlist with the synthesized one passed on every register and macro input, and the structure
check passed with the gated scan outputs.

================================= ============ ============
Figure                             signoff-03   signoff-04
================================= ============ ============
Setup slack, func SS (ps)            35.4         42.2
Hold slack, func FF (ps)              7.4          8.0
Hold slack, shift FF (ps)             7.4          8.0
Clock latency, core_clk SS (ps)     256.0        240.0
Clock skew (ps)                      20.3         19.4
Clock slew at TT (ps)                26.4         26.1
Power (mW)                           51.7         52.0
Static IR drop, VDD (%)               2.96         1.19
Static IR drop, VSS (%)               2.78         0.70
Router and DRC violations             0            0
Cells                             44,361       44,182
================================= ============ ============

The netlist checks pass on this layout: ``make scan-check`` shifts all eight chains without
error, ``make scan-check-fault`` fails on its broken chain as it must, ``make reset-x-check``
finds no control output unknown after reset, and ``make scandef`` writes the eight chains. The
project's final checks (``make signoff``) and the bench, coverage, mutant and netlist simulation
checks were not run.
