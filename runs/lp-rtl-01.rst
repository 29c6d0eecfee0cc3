lp-rtl-01: the RTL of release 1.3 against the bench and release 1.1
====================================================================

Release 1.3's sources are ``rtl/`` with ``eco/rtl.patch``, ``lp/rtl_delay_lines.patch`` and
``lp/rtl_flush.patch``, and the bench is ``tb/`` with ``eco/bench.patch``, as ``make lp-src``
applies them (RTL patches as at commit abaf459, unchanged to commit c8aff5d). The runs below were
made on that copy on 2026-12-21.

Bench, coverage and mutants
---------------------------

``signoff run signoff/dssm_lp.toml --only lock,design,bench,mutants,coverage`` (``make
lp-bench``, 8 threads, ``build/lp/signoff-bench``):

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Check
     - Result
     - Verdict
   * - lock
     - 3 of 3 items
     - pass
   * - design
     - 14 of 14 items
     - pass
   * - bench
     - the twelve runs and nr_trickle, 16 of 16 items: latency 6,198 cycles,
       antenna-symbol interval 1,156 cycles, no antenna-symbol dropped,
       80,957 cycles in the workload
     - pass
   * - coverage
     - 99.2% of lines (1,944 of 1,959), 98.7% of branches (881 of 893)
     - pass
   * - mutants
     - 30 of 30, and 18 of 20 in control logic
     - pass

The latency and the bench figures are release 1.1's. The two control mutants that survive are
the kind that survived at release 1.1 (survivors 92 and 107 there):

* 92: ``stage_valid`` held at 1 in ``flags_valid = stage_valid & ~inverse``
  (``sequencer_output.sv``), which writes owner flags on cycles without a sample.
* 109: ``~write_request[m]`` held at 1 in ``read_hit`` (``memory_bank.sv``), which matters only
  when a direct write and a pipeline read meet on one memory in a cycle.

The two survivors were worked on after the run (review table, DR72 and DR73):

* 92 changes no port and no pipeline write in any of the thirteen runs (every pipeline write and
  the port traffic hashed with and without it). ``make lp-flags-check`` binds
  ``lp/flags_monitor.sv`` into the design and checks one owner-flag lookup for each grid word,
  five cycles before its write, and none at other times: it passes in the workload, nr_late,
  contract_breach and nr_trickle runs, and with the mutant planted by hand
  (``make lp-flags-check-fault``) fails in all four (5,864 lookups without a grid word in
  nr_late) while the bench passes. The sign-off's check draws from the RTL that the locked bench
  runs, so its figure stays 18 of 20.
* 109 cannot be caught by a run that passes on the design. A k-induction proof over the
  sequencer, feed, output stage, transform control and memory bank, with the other units' outputs
  free, showed no state with a pipeline write and a feed read on one memory, given that the early
  start of an inverse frame never falls in the cycle of the last pop of the frame before; without
  that assumption the proof fails. A scratch copy of the bench that cuts a symbol short and times
  the next strobe onto that cycle, outside the stream contracts, makes the sequencer start the
  frame twice and the block stop. Release 1.1 has the same logic, and no change was made.

Synthesis
---------

Synthesis of the copy gives 37,423 cells, 10,594 of them registers (release 1.1: 37,726 and
10,536, ``build/eco/synth/synth.log``), with 58 clock gates inferred for 627 bits beside the
gates that the RTL instantiates.

Registers whose next state differs from release 1.1
---------------------------------------------------

``make lp-register-changes-run`` compares release 1.1's synthesized netlist with release 1.3's,
with the head and push registers of stages 5 to 8 paired with the two ends of the shift register
that they replace and the rest cut into free inputs. Its verdict is NOT-EQUIVALENT, as it must
be, and every difference has its reason in ``lp/register_changes.txt``:

================================================ =======
Difference                                        Count
================================================ =======
kept registers whose next state differs             163
clock gates whose enable differs                     25
replaced release 1.1 registers                    1,664
added release 1.3 registers and clock gates       1,786
================================================ =======

The check was seen to fail (``FAIL: unexplained difference at
u_fft_pipe.u_dl64.write_mask_q``) with one reason line taken out of the table.

Delay-line advances
-------------------

``make lp-advance-check`` runs the workload with ``lp/advance_monitor.sv`` bound into the
pipeline and counts, at every stage, the valid samples and the advances of its delay line in each
of the six symbols. The removed advances equal the specification's table in every symbol (1 s):

===== ======= ======= ========= ======================
Stage Delay   Samples Advances  Removed in each symbol
===== ======= ======= ========= ======================
1     512     56,046  52,980    511
2     256     56,046  51,444    767
3     128     56,046  50,676    895
4     64      56,046  49,920    1,021
5     32      56,046  49,536    1,085
6     16      56,046  49,344    1,117
7     8       56,046  49,248    1,133
8     4       56,046  49,200    1,141
9     2       56,046  56,046    0
10    1       56,046  56,046    0
===== ======= ======= ========= ======================

``make lp-advance-check-fault`` holds the window of stage 4 open in a copy. The bench still
passes there, and the check fails on stage 4 in all six symbols, which is the case the bench
cannot see. On release 1.1's sources every valid sample advances at every stage, and the monitor
fails the 48 figures of stages 1 to 8.
