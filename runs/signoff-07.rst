signoff-07: SIGNOFF PASS
========================

The whole sign-off ran at commit f781c1a on the layout that ``make signoff`` built in signoff-05
(RTL 155565b). The RTL, constraints, flow, scripts, tools and Makefile are the same at both
commits (``git diff 0a992a5 f781c1a`` touches none of them), so the layout is the one that
commit builds. Since signoff-06 the bench has gained run contract_breach and lists run random,
and the record row is gone. Every check passed::

    SIGNOFF PASS dssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt of the report (``build/signoff-final/report.json``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  electrical   13 of 13 items passed, 139 s
    PASS  slack        45 of 45 items passed, 142 s
    PASS  corners      11 of 11 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  bench        16 of 16 items passed, 328 s
    PASS  crossings    10 of 10 items passed, 354 s
    PASS  rtl          7 of 7 items passed, 367 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  routing      6 of 6 items passed, 468 s
    PASS  macros       19 of 19 items passed, 564 s
    PASS  power        4 of 4 items passed, 648 s
    PASS  exceptions   3 of 3 items passed, 703 s
    PASS  constrained  19 of 19 items passed, 703 s
    PASS  clocks       16 of 16 items passed, 703 s
    PASS  sdc          23 of 23 items passed, 704 s
    PASS  ir           2 of 2 items passed, 784 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  drc          3 of 3 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1035 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

================================== =====================
Figure                             signoff-07
================================== =====================
Setup slack, func SS (ps)          35.3
Hold slack, func and shift FF (ps) 7.9
Setup slack, shift SS (ps)         696.4
Clock latency, core_clk SS (ps)    263.4
Clock skew, port skew (ps)         26.4, 14.4
Clock slew at TT (ps)              24.9
Static IR drop, VDD / VSS (%)      0.74 / 0.85
Power (mW)                         52.6 (27.9 in macros)
Cells, synthesis / placed          36,626 / 44,831
Utilization, routed (%)            56.0
Bench runs                         12, 12.7 s together
Lines / branches covered (%)       99.46 / 98.95
Mutants, all / control             30 of 30, 20 of 20
Latency, antenna-symbol (cycles)   6,192, 2,431
================================== =====================

The DRC deck ran on 105 of the die's 525 windows, and 52,945 markers in 14 rules that stock blocks
break too were not judged. DRC and LVS take the nine macros as black boxes at their LEF pins,
and ASAP7 has no antenna rules. Macro power, and the IR drop that rests on it, are estimates from
the fakeram Liberty and the requirements' macro powers. A ``make signoff`` from a fresh clone of
this commit was not run before this record; the flow repeats exactly at a fixed thread count.
