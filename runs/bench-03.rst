bench-03: the testbench of the five-antenna derivative
======================================================

The derivative dssm_a5 runs the testbench of release 1.1 at five antennas, with
the changes of ``a5/bench.patch`` applied by ``make a5-src``. The patch times
run contract_breach for five antennas as well as four (commit 79f6702), and
extends run compressed with three symbols at the earliest strobes (review item
DR40) and with its NR stall and egress hold margins as plusargs (DR44, commit
1a81d22). The sign-off command can take twelve runs at most, so these cases
are part of run compressed, which the sign-off runs as ``+test=compressed
+nr_stall=8 +egress_hold=48``.

The runs at five antennas
-------------------------

Each run was made in the simulator of ``make a5-sim`` on the derivative as
committed (RTL of ``a5/rtl.patch`` at commit 3d46f3f), seed 1, and the twelve
runs of the configuration again by ``signoff run --only design,bench``. Both
gave the same verdicts.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - Run
     - Figures
     - Verdict
   * - workload, config_change, collisions, core_reset, bus_reset,
       strobe_errors, full_scale, random
     - latency_cycles 7222, antenna_symbol_cycles 2060,
       dropped_antenna_symbols 0
     - pass
   * - compressed +nr_stall=8 +egress_hold=48
     - as above, and margin_lost_antenna_symbols 1, nr_stall_cycles 8,
       egress_hold_cycles 48
     - pass
   * - backpressure
     - held_lost_antenna_symbols 7
     - pass
   * - nr_late
     - late_lost_antenna_symbols 0, late_frames 11
     - pass
   * - contract_breach
     - breach_lost_antenna_symbols 6 (5 expected)
     - FAIL
   * - nr_trickle (not a sign-off run)
     - dropped_antenna_symbols 0, late_frames 2
     - pass

The twelve runs took 23.4 s in the sign-off command's simulator, one at a
time, against the 40 s of the configuration. Run compressed takes 4.0 s of
that, for 213,305 cycles.

Run contract_breach at five antennas
------------------------------------

The four breaches keep their purpose at five antennas. Symbol 2's bursts start
right after F4 and leave I4 17 cycles inside the start rule, because the closest
t0 that the stream allows leaves it only 36. Symbol 6's first useful sample
comes 4,910 cycles after symbol 5's t0, which leaves I3 about 730 cycles to
spare and I4 about 310 short, so I4 is dropped. Symbol 8's comes 5,166 cycles
after symbol 7's t0, which leaves I4 of symbol 7 two cycles over the start rule
when it starts early, at I3's last read, as I3 is at four antennas. At four
antennas the stimulus is that of release 1.1, and the run passes with 4
antenna-symbols lost.

At five antennas the run fails because of the design. I4 of symbol 5 is dropped
at cycle 89,960, 30 cycles before output 2 is complete, and egress marks output
2 instead of output 3 as the last of the symbol. Output 3 (P low) is complete
at cycle 91,022, 324 cycles after the next forward start and well within its
start limit of 2,084, but it waits for an output 4 that never comes. Symbol
6's grid 2 writes P low at cycle 93,810 and abandons it::

    ERROR t=87860000 cycle=98941: symbol 5 antenna 3 never sent
    ERROR t=113603000 cycle=127931: 6 antenna-symbols not sent in full, expected 5

The interface specification, section Egress framing, lets outputs 1 to 3 start
at once when the next frame has been dropped, so output 3 must be sent.
EGRESS_ABANDONED counted 2 for symbol 5 (output 2 at its start limit on Q,
output 3 while waiting) where 1 is expected, and INVERSE_DROPS 1 as expected.
The RTL patch of commit 7b6416d keeps the dropped antenna until the output
ahead of it is complete, and the run then passes with 5 antenna-symbols lost:
output 2 and I4 of symbol 5, and outputs 2 to 4 of symbol 7, of which output 2
is cut by grid 1 of symbol 8 in slot 2 and outputs 3 and 4 come up past their
start limit on P.

Earliest strobes (DR40)
-----------------------

Symbol 1 is sent slowly, symbol 2 strobes in the cycle after symbol 1's t0 and
sends its useful samples at full rate from t0 + 5,200, and symbol 3 strobes
13,000 cycles after symbol 2, at t0 + 13,001, and sends its useful samples
from 5,200 cycles after symbol 2's t0. The strobe of symbol 3 writes context
slot 0 of symbol 1 while output 4 of symbol 1 still has 380 reads to go. Every
antenna-symbol of the three symbols was exact, at the latency of 7,222 cycles,
and the counters read at t0 + 13,389, between symbol 1's last output and symbol
2's first, were as the interface specification gives them. The run passes on
the committed RTL, as the specification's section Five-antenna schedule says
it must, since egress reads nothing from the context.

Margins of the compressed case (DR44)
-------------------------------------

The NR stall is made by offering one data beat of a full-band section late,
beat 100 (RE 300), and counted in cycles that the frame waits beyond its NR
restart. The run checks the stall it made from the first sample of output 3,
which waits for output 4 and so moves with every cycle of waiting. The egress
hold starts at the 100th sample of an output. Both were found by bisection on
the committed RTL and agree with the derivation in the specification, section
Five-antenna schedule.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Case
     - Nothing lost
     - Loss
     - Loss one cycle past the margin
   * - NR stall of I0
     - 8
     - 9
     - I0 cut at beat 100, zeros from RE 300 on
   * - NR stall of I1, I2
     - 10, 12
     - 11, 13
     - the frame cut at the beat it waits for
   * - NR stall of I3
     - 14
     - 15
     - I3 cut at beat 100, I4 still runs with its own REs
   * - NR stall of I0 (7) and then I3
     - 7
     - 8
     - I3 cut
   * - egress hold in output 0
     - 1,003
     - 1,004
     - output 2 abandoned at its start limit on Q
   * - egress hold in output 1
     - 59
     - 60
     - output 2 abandoned at its start limit on Q
   * - egress hold in output 2
     - 53
     - 54
     - output 4 abandoned at its start limit on P
   * - egress hold in output 3
     - 48
     - 49
     - output 4 abandoned at its start limit on P
   * - egress hold in output 4
     - 52
     - 53
     - output 4 cut at its last sample by grid 3 of the next symbol

No stall of I0 to I3 cut or dropped I4: the second form of the NR deadline cuts
the waiting frame first, and I4 always started more than 20 cycles inside the
start rule.
Run compressed takes the binding cases, I0 at 8 and 9, I3 at 14 and 15 and a
hold in output 3 of 48 and 49 cycles. The cut frames count in NR_LATE and their
section in NR_STALE, every other antenna-symbol is exact, and the hold of 49
loses output 4 alone (margin_lost_antenna_symbols 1). With sections on time and
egress not held no antenna-symbol was lost in any run.

Mutants and coverage
--------------------

``make a5-bench`` on the committed RTL stops at the failing run: the coverage
and mutation checks refuse to judge while a run fails with no mutant on. With
the RTL patch of commit 7b6416d in its place (``A5_PATCHES``), every check
passed::

    PASS  bench        16 of 16 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 533 s
        note: survivor 92 (control): .../rtl/sequencer_output.sv:131: u_sequencer.u_output.stage_valid stuck at 1 in 'stage_valid & ~inverse', in the logic of u_sequencer.u_output.flags_valid
        note: survivor 107 (control): .../rtl/memory_bank.sv:214: '~write_request[m]' stuck at 1, in the logic of u_memory_bank.read_hit

The coverage check read 99.2% of the lines (1,906 of 1,921) and 98.7% of the
branches (867 of 878). The mutation check caught 30 of 30 mutants and 18 of 20
in control logic. Survivor 0 of run record bench-02 (a write to either half
hits a record) is caught by workload at five antennas, where output 1 waits
complete while output 2 writes the other half of Q in every symbol, and
survivor 90 (no early start) by contract_breach, whose symbol 7 then drops I4.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Change
     - Reason it stands
   * - 92
     - owner flags looked up in idle cycles after a forward frame
     - No port shows it. The extra lookups repeat the offset and context of
       the last forward output, and inverse outputs carry flags that egress
       never reads (run record bench-02).
   * - 107
     - a feed read granted during a pipeline write to the same memory
     - Unreachable at five antennas. A frame's outputs are written while the
       next frame is fed and ``R`` cycles into the one after it, and the
       placement puts every inverse read on another memory than those writes.
       Forward reads take only the sample memories, which no pipeline write
       reaches at five antennas.

Not checked
-----------

Contract_breach is timed for four and five antennas, not three. The stall's
lead over the merge (10 cycles, 11 in I0) was measured on this RTL, and a
change of NR ingest's read-ahead fails run compressed on its stall check. The
netlist benches and the bench on the netlists were not run, and only seed 1
was run.
