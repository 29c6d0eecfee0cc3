r14-01: release 1.4's RTL repairs and bench runs
=================================================

Two faults of release 1.1's RTL, both seen at three, four and five antennas, are mended in
``r14/rtl.patch``, and the bench gains a run for each in ``r14/bench.patch``. Runs in the simulator
on 2026-12-22, commit 6c72017 with the bench fix of the next commit.

NR deadline while the LTE stream pauses
---------------------------------------

The deadline compared a frame's budget and reserve with the earliest counter, which holds
1024 A once its 5,199-cycle lead runs out with no useful sample of the next symbol. From I1 on
neither form of the deadline can fire while the counter holds, so a frame that waited for NR,
for its header or for REs, waited until LTE samples came again. A second counter now takes the
earliest counter's new value in every cycle in which that one changes, and counts down by one
otherwise, stopping at 0. The deadline reads it (``E_d``, the specification, section Earliest
next start), and the start rule keeps ``E``. With no sample or strobe after t0 every frame of the
symbol ends by t0 + 5,199 + 1024 A + 3. At the gateway's pace ``E_d`` is at most one sample
spacing below ``E``.

Run nr_pause: symbol 0 with its message, symbol 1 13,000 cycles later without one, then 100,000
cycles without LTE input, then symbol 2 with its message. Every antenna-symbol of symbol 1 must
end by a bound after its t0: the deadline's t0 + 5,199 + 1024 A + 3, the 1,023 flush positions,
40 cycles to the output's completion, 7 to egress and 1,023 to its last sample, and at five
antennas 1,024 more because output 3 waits for output 4.

======== ================== ========================== ===========================
Antennas Bound (t0 +)       Last sample, release 1.4   Release 1.1
======== ================== ========================== ===========================
3        10,367             9,816                      past the bound
4        11,391             11,352                     past the bound
5        13,439             13,400                     past the bound
======== ================== ========================== ===========================

The cycles at which each frame gave up waiting were within one cycle of the repaired deadline at
all three counts.

Section order
-------------

``format_error`` of the parser compared a section with the one before only for the PRB order
within one antenna, so a section for a lower antenna was discarded as behind the target and
counted in NR_STALE. The parser now also takes a section for an antenna below the last section
without a format error as a format error. Run section_order sends one message with every map bit
set, a section for antenna 1 (PRB 0, 10 PRBs, 40 beats) and then one for antenna 0 (PRB 20, 2
PRBs, 8 beats). It checks every sample, no late or dropped frame, NR_FORMAT 1 and NR_STALE 0.

Release 1.1 fails both runs
---------------------------

``make r14-v1.1`` runs both on release 1.1's RTL with release 1.4's bench. Each failed as it must
at three, four and five antennas::

    nr_pause failed on release 1.1 at 4 antennas, as it must: ERROR ... symbol 1 antenna 0 past its bound: no last sample by t0 + 11391
    section_order failed on release 1.1 at 4 antennas, as it must: ERROR ... end of run NR_STALE: 0x054 reads 0x00000001, expected 0x00000000

Expectations that changed
-------------------------

Run nr_late failed at four antennas on the repaired RTL (NR_LATE 14 against 9, symbols 3 and 11),
because its expectations modelled release 1.1's hold of ``E``. Changes, each stated in the bench:

* The held beats of symbols 3 and 11 are released 500 cycles after the deadline, now computed
  with ``E_d``. The release still comes while the late frame runs, so the later frames stay on
  time, as the run intends. This is the only change of stimulus.
* At three antennas outputs 2 of symbols 1, 3, 4 and 8 are no longer expected abandoned, because
  I2 ends by t0 + 8,274.
* At five antennas I1 of symbol 5 and I2 of symbol 9 wait before the next strobe with the room of
  the compressed case and are expected late, the later frames on time, with latency and interval
  exactly 11 and 13 cycles above the clean symbol's.
* At five antennas a frame whose last section is followed by sections with format errors waits
  while the block discards them. A wait longer than the room of the compressed case (8 + 2a
  cycles) now cuts the frame, though it loses no RE of its own. ``discard_wait`` predicts the wait
  and the late count includes such frames. It was set on the RTL's waits and checked with seeds 1
  to 40 at five antennas and 1 to 20 at three and four.

Run section_order waits up to 2 cycles in I1 while the block discards the antenna-0 section's
beats, so it checks latency within 11 cycles and gives no latency figure. Every other run's log
at three, four and five antennas equals release 1.1's bench, workload included.

Bench at each antenna count
---------------------------

================================================================== ======= ======= ======= ========
Runs                                                               3       4       5       dssm_a5
================================================================== ======= ======= ======= ========
workload, config_change, collisions, compressed, backpressure,     pass    pass    pass    pass
core_reset, bus_reset, strobe_errors, full_scale, random,
nr_trickle, nr_late, nr_pause, section_order
contract_breach                                                    fail    pass    fail    pass
================================================================== ======= ======= ======= ========

Run contract_breach is timed for four antennas and for the derivative, and fails at three and at
five antennas of ``dssm`` with release 1.1's RTL as well. ``compressed`` ran on the derivative with
``+nr_stall=8 +egress_hold=48``.

Not covered
-----------

A section header with a format error for a higher antenna closes the current frame (interface
specification, section Flow control). A later section of that frame's own antenna after it is
not given an outcome by the specification, and no run sends one. The bench first used a
construct that the simulator took and Verilator refused (a constructor call in a return), which
the sign-off's bench check found; it was rewritten before the sign-off runs.
