bench-02: run nr_trickle and the survivors of bench-01
======================================================

Release 1.1 counts every cycle that a frame waits for NR REs toward the reserve
of its NR deadline, and applies the reserve from the frame's eighth waiting
cycle in all (the specification, section NR deadline). The testbench of
release 1.1 adds run nr_trickle, which sends the NR REs of one frame too slowly
for that reserve while no wait reaches 12 cycles in a row, and brings its own
model of the deadline from a reserve of 12 cycles to 8. Backpressure and
contract_breach each gain a case that kills one survivor of run record
bench-01. The testbench of release 1.0 is unchanged, and the changes are the
bench patch of release 1.1 in commit 92f0d06, applied by ``make eco-src``.

The runs below were first made with a form of the RTL patch that armed the
reserve after 8 waits. The patch that arms it after 7 (commit e26fd5f, review
item DR37) gave the same cut beats at every count and the same figures in
``make eco-ci`` at commit 18e3958.

Run nr_trickle
--------------

The run sends five symbols. Symbols 1 and 3 are sent slowly, and symbols 2
and 4 follow them at full rate from t0 + 5,200 (budget 6 of the schedule). In
symbols 1 and 3 one antenna has a single section from PRB 0, NR owns every
PRB, and the section's data beats are offered one every 13 cycles, so that the
frame waits 10 cycles at a time. The bench computes from the second form of
the deadline the beat that the frame waits for when it is cut, and accepts the
output of a cut within two beats of it, with NR REs up to the cut and zeros
after it. The trickle ends 120 cycles after the predicted cut, and the rest of
the message follows at full rate. Every other antenna-symbol must be exact, no
frame may be dropped, and NR_LATE and NR_STALE must count one each for the two
frames.

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - ``A``
     - Trickling frames
     - Cut at beat (predicted)
     - Antenna-symbols lost
     - Result on 1.1
   * - 3
     - I0 of symbol 1, I1 of symbol 3
     - 67 (68), 127 (128)
     - 2, output 2 of both at its start limit
     - pass
   * - 4
     - I0 of symbol 1, I2 of symbol 3
     - 97 (97), 98 (98)
     - 0
     - pass
   * - 5
     - I0 of symbol 1, I2 of symbol 3
     - 6 (7), 6 (7)
     - 0
     - pass

At three antennas the frame cut at its deadline moves I2's end to about 1,000
cycles before the next forward start. Flush samples complete output 2 about
1,060 cycles after I2's last read, past its start limit of 36 cycles on P, so
it is abandoned unsent (EGRESS_ABANDONED), and the run reports
``late_lost_antenna_symbols 2`` in place of ``dropped_antenna_symbols``. No
frame is dropped. Release 1.0 loses the same output 2 in both symbols.

On release 1.0
--------------

``make eco-trickle-v1.0`` runs nr_trickle on the RTL of release 1.0 with the
bench patch at three, four and five antennas, and the run fails as it must,
each count in its own way (the target checks for that way and fails on any
other, an unknown run or a compile error included). At four antennas the trickling
frame is never cut, the start rule drops I3 of symbols 1 and 3, and output 2
of each then completes past its start limit::

    ERROR t=26600000 cycle=29955: symbol 1 antenna 0 sample 0: expected fe1e0e10 got fedd1356 (first sample taken at cycle 28932)
    ERROR t=33957000 cycle=38239: symbol 1 antenna 2 never sent
    ERROR t=33957000 cycle=38239: symbol 1 antenna 3 never sent
    ERROR t=57045000 cycle=64239: symbol 3 antenna 2 never sent
    ERROR t=57045000 cycle=64239: symbol 3 antenna 3 never sent
    ERROR t=60175000 cycle=67765: end of run NR_LATE: 0x050 reads 0x00000000, expected 0x00000002
    ERROR t=60215000 cycle=67810: end of run INVERSE_DROPS: 0x058 reads 0x00000002, expected 0x00000000
    ERROR t=60338000 cycle=67948: end of run EGRESS_ABANDONED: 0x070 reads 0x00000002, expected 0x00000004
    FIGURE dropped_antenna_symbols 4

The same testbench at five antennas, run by hand with ``BENCH_ANTENNAS=5``,
drops I4 of both symbols and loses outputs 2 and 3 of each
(``INVERSE_DROPS`` 2, ``EGRESS_ABANDONED`` 4, ``dropped_antenna_symbols 6``).
At three antennas no frame is dropped. The run fails on the uncut samples of
the trickling antenna and on the counters::

    ERROR t=25367000 cycle=28566: symbol 1 antenna 0 sample 0: expected f1c607b9 got ed720621 (first sample taken at cycle 27543)
    ERROR t=50292000 cycle=56635: symbol 3 antenna 1 sample 0: expected 18dff6e9 got 1c87f575 (first sample taken at cycle 55612)
    ERROR t=57368000 cycle=64603: end of run NR_LATE: 0x050 reads 0x00000000, expected 0x00000002
    ERROR t=57388000 cycle=64626: end of run NR_STALE: 0x054 reads 0x00000000, expected 0x00000002

At three antennas the start rule leaves I2 about 1,460 cycles in budget 6
(the specification, section Budgets), more than this trickle takes from I0 or
I1 before the rest of its REs arrive.

The twelve runs and the antenna counts
--------------------------------------

``signoff run signoff/dssm_nr_trickle.toml --only lock,design,bench`` passed
on the patched sources, and ``make eco-bench-antennas`` passed every run at
three and five antennas, nr_trickle included::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 100 s
    figures: bench_latency_cycles=6198 bench_antenna_symbol_cycles=1156 bench_dropped_antenna_symbols=0 bench_cycles=80957 bench_held_lost_antenna_symbols=6 bench_late_lost_antenna_symbols=0 bench_late_frames=9 bench_breach_lost_antenna_symbols=4

The bench check gave 29.3 s of simulation for the twelve runs. Run one at a
time, best of three, the twelve runs took 23.6 s against 21.0 s for the same
RTL under the testbench of release 1.0, and nr_trickle 1.6 s on its own.
Backpressure and contract_breach each run one symbol more at four antennas,
and their loss figures grew from 4 to 6 and from 2 to 4 with the cases below
(contract_breach now counts two antenna-symbols lost to a hold beside the two
lost to breaches). The runs at three and five antennas gave the figures of
run record bench-01.

``signoff run signoff/dssm_nr_trickle.toml --only coverage`` passed with
99.2% of the RTL lines (1,901 of 1,916) and 98.6% of its branches (868 of
880), as in run record bench-01.

Survivors
---------

``signoff run signoff/dssm_nr_trickle.toml --only mutants`` drew the same
mutants on the patched RTL, with survivor 90 two lines lower in the sequencer
(line 248). It caught 30 of 30 mutants and 18 of 20 in control logic::

    PASS  mutants      2 of 2 items passed, 440 s
    note: survivor 92 (control): ../../var/cache/dssm-wt-tb3/eco/src/rtl/sequencer_output.sv:131: u_sequencer.u_output.stage_valid stuck at 1 in 'stage_valid & ~inverse', in the logic of u_sequencer.u_output.flags_valid
    note: survivor 107 (control): ../../var/cache/dssm-wt-tb3/eco/src/rtl/memory_bank.sv:214: '~write_request[m]' stuck at 1, in the logic of u_memory_bank.read_hit

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Change
     - Fate
   * - 0
     - a waiting output is abandoned by a write to either half of its memory
       (record 7 of the completion queue, as drawn)
     - Caught by contract_breach. Egress is held in symbol 7's output 2 (P
       high) until symbol 8's output 2 cuts it in slot 7, and symbol 8's
       output 0 (P low) waits complete while the other half of P is written.
       Symbol 5's dropped I3 puts that output in record 7. The mutant loses
       it ("symbol 8 antenna 0 never sent"). Backpressure holds symbol 10's
       output 2 into slot 7 of symbol 11 in the same way, which puts
       symbol 11's output 0 in record 4.
   * - 90
     - the early start of an inverse frame disabled
     - Caught by contract_breach. Symbol 8's first useful sample comes
       4,256 cycles after symbol 7's t0, which leaves I3 two cycles inside
       the start rule when it starts at I2's last read. Started at I2's last
       merge input, 5 cycles later, it is dropped (INVERSE_DROPS 2 against
       1). I3 runs and reaches its deadline before its first RE.
   * - 92
     - owner flags looked up in idle cycles after a forward frame
     - Not killable at the ports. The extra lookups repeat the offset and
       context of the last forward output, and every grid word takes the
       flags of its own lookup. Planted by hand, the mutant passed all
       thirteen runs, and the 171,008 pipeline writes of config_change,
       strobe_errors and contract_breach were identical to those of the RTL,
       flag bits included. An assertion in the RTL that flags are looked up
       only for a forward output in the stage was tried (commit 8d4893b) and
       did not catch it, because the mutation check simulates the RTL as
       synthesis reads it, without assertions; it was taken out again.
   * - 107
     - a feed read granted during a pipeline write to the same memory
     - Unreachable at four antennas. A frame's outputs are written while the
       next frame is fed and ``R`` cycles into the one after it, and the
       placement puts those reads on other memories. Planted by hand with a monitor on the memory requests, the
       thirteen runs met no cycle with a feed read and a write on one memory.

Not checked
-----------

Run nr_trickle ran in the simulator of ``make eco-sim`` at all three counts
and in the sign-off command's simulator only at four antennas, within the
mutation check. The cut beat is checked within two beats of the prediction,
which takes the six beats that NR ingest holds ahead of the frame as given.
The netlist benches and the fault of the sign-off configuration (the RTL of
release 1.0 under this bench) were not run here.
Only seed 1 was run.
