bench-01: the testbench for the sample and grid memories
========================================================

The testbench was brought to the memory roles of revision 2 and the amended
schedule: run compressed sends a symbol at full rate right after a slow one and
requires every antenna-symbol at the latency of workload, run backpressure
holds ``eg_ready`` within and beyond the tolerance of ``D``, run nr_late holds
one antenna's sections past its deadline, and every run that reports a latency
requires the value of the specification's formula. The same testbench runs at
three and five antennas in ``make bench-antennas``.

Before the change
-----------------

The new testbench, in an earlier state of its branch, was run on the RTL
before the change (the previous roles, with the reorder memory), and run
compressed failed. With symbol 2 at full rate 9,295 cycles after
symbol 1's t0, the drop rule dropped I2 and I3 of symbol 1::

    ERROR t=33951000 cycle=38233: symbol 1 antenna 2 never sent
    ERROR t=33951000 cycle=38233: symbol 1 antenna 3 never sent
    ERROR t=85380000 cycle=96149: end of run INVERSE_DROPS: 0x058 reads 0x00000002, expected 0x00000000
    FIGURE dropped_antenna_symbols 2

Run contract_breach read GRID_WRITES_LOST 25 there, against 0 on the new
roles, where ingress writes only the sample memories. Runs backpressure,
core_reset, nr_late and contract_breach failed on the old RTL as well, with
these first errors::

    fail run/test=backpressure: ERROR t=54331000 cycle=61183: symbol 3 antenna 0 sent in full, expected abandoned
    fail run/test=core_reset: ERROR t=33585000 cycle=37821: EGRESS_ABANDONED read during core reset does not get ERROR
    fail run/test=nr_late: symbol 1: frame 2 expected late, 1 later frames dropped
    fail run/test=contract_breach: ERROR t=29962000 cycle=33740: symbol 1 antenna 2 never sent

After the change
----------------

``signoff run --only lock,design,bench,mutants,coverage`` ran on RTL 6922878
with the testbench of commit 936e785, and ``make bench-antennas`` on the same
tree. Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 440 s
    figures: bench_latency_cycles=6198 bench_antenna_symbol_cycles=1156 bench_dropped_antenna_symbols=0 bench_cycles=80957 bench_held_lost_antenna_symbols=4 bench_late_lost_antenna_symbols=0 bench_late_frames=9 bench_breach_lost_antenna_symbols=2

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 14 14 14

   * - Figure
     - Runs
     - Before, four antennas
     - After, three
     - After, four
     - After, five
   * - compressed
     - compressed
     - FAIL, 2 dropped
     - pass
     - pass
     - pass
   * - latency (cycles)
     - nine runs
     - 6,192
     - 5,174
     - 6,198
     - 7,222
   * - antenna-symbol interval (cycles)
     - nine runs
     - 2,431
     - 1,150, 1,467 in compressed
     - 1,156
     - 2,060
   * - antenna-symbols lost to holds
     - backpressure
     - FAIL
     - 3
     - 4
     - 7
   * - antenna-symbols lost to late NR
     - nr_late
     - FAIL
     - 4
     - 0
     - 0
   * - late frames
     - nr_late
     - FAIL
     - 8
     - 9
     - 11
   * - antenna-symbols lost to breaches
     - contract_breach
     - FAIL, GRID_WRITES_LOST 25
     - not run
     - 2
     - not run

The nine runs are those with sections on time and egress never held. The
latency grew by the NR restart of 6 cycles between I0 and I1, which the
formula now includes, and the interval fell because inverse frames follow each
other directly. At three antennas nr_late loses output 2 of four symbols, each
abandoned unsent at its start limit on P, as the specification's verification
section gives. Contract_breach is timed for four antennas and does not run at
three and five.

The coverage check read 99.2% of the lines and 98.6% of the branches. The
mutation check killed 29 of 30 mutants, and 17 of 20 in control logic.

Surviving mutants
-----------------

Four mutants survived the twelve runs::

    note: survivor 0 (all): rtl/egress.sv:147: 'record_half[i] == write_half' stuck at 1 in 'record_hit[i] = record_valid[i] & write_valid & (record_memory[i] == write_memory)', in the logic of u_egress.record_hit
    note: survivor 90 (control): rtl/sequencer.sv:246: u_sequencer.start_allowed stuck at 0 in '(state == STATE_FEED) & engine_idle & ~next_started & ~drop_now', in the logic of u_sequencer.start_early
    note: survivor 92 (control): rtl/sequencer_output.sv:131: u_sequencer.u_output.stage_valid stuck at 1 in 'stage_valid & ~inverse', in the logic of u_sequencer.u_output.flags_valid
    note: survivor 107 (control): rtl/memory_bank.sv:214: '~write_request[m]' stuck at 1, in the logic of u_memory_bank.read_hit

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Survivor
     - Change
     - Answer
   * - 0
     - an egress record is hit by a write to either half of its memory
     - Caught by backpressure at five antennas in ``make bench-antennas``.
       Planted by hand, it fails with "symbol 0 antenna 1 never sent". The
       sign-off command's mutants run only the four-antenna testbench, and a
       five-antenna bench cannot be added to it, because its mutants
       elaborate the RTL at the default parameter ("Parameter not found:
       'ANTENNAS'").
   * - 90
     - the early start of an inverse frame disabled
     - No output changes. The NR restart of 6 cycles at each boundary between
       inverse frames hides the later start.
   * - 92
     - owner flags looked up for inverse frames as well
     - Only the power changes, because inverse outputs carry no flags (the
       specification, section Grid and owner flags).
   * - 107
     - a feed read granted during a pipeline write to the same memory
     - Unreachable under the stream contract. The placement table never puts
       a feed read and a write on one memory in one slot.

Not checked
-----------

The queue peak of the grid-write queue at three antennas and the idle merge
cycles at each inverse boundary are not measured by any run. The netlist
benches (scan shift, reset from an unknown state, idle power) and the bench on
the netlists were not run here.
