Review table
============

This table is the result of the review of the architecture plan against the
requirements, and later changes of the architecture add rows to it.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 34 24

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - NR sections arrive in ascending frequency, but an inverse reading the
       grid in bin order needs PRB 25 (bin 1) first and PRB 0 (bin 724) later.
       NR ingest holds no sections, so the inverse stalls or puts REs on wrong
       bins.
     - high
     - Grid address 1024 + ``j`` holds bin ``j`` XOR 512, so a rising read is
       in ascending frequency. The resulting factor (-1)\ :sup:`n` on the time
       samples is removed by negating the odd samples with saturation.
     - bench run workload
   * - DR2
     - Flushes that are not a multiple of 1,024 advances put later frames out
       of phase with every stage counter, and the multiplier after stage 2
       applies inverse twiddles to the last 256 outputs of F3 when I0 follows
       at once.
     - high
     - A frame-start marker with the frame's descriptor enters with each
       frame's first sample. Each stage and multiplier restarts its count and
       takes the direction when the marker reaches it.
     - bench run workload, bench run backpressure
   * - DR3
     - A symbol's inverses run past the next strobe, so a register write or the
       running symbol count reaches antennas 2 and 3 of the earlier symbol
       (wrong NR shift, CRS or control region, false collisions).
     - medium
     - Configuration applies by a commit. Each strobe copies the committed set
       and the symbol and subframe numbers into the symbol's context, which
       all units use for that symbol.
     - bench run config_change
   * - DR4
     - After the forward transform a bin where LTE sent nothing still holds a
       few LSB of rounding noise and bias (about 15 LSB at DC), so almost
       every NR-owned RE counts a collision.
     - medium
     - An LTE loser counts when its magnitude is above a programmable
       threshold with reset value 0, which is the literal reading. An NR loser
       counts when nonzero. The specification states the reading.
     - bench run collisions
   * - DR5
     - With cyclic prefix 80 then 72 the next t0 comes 12,968 cycles later,
       and a long egress stall or a late section leaves an inverse half read
       when the next forward frames are due, with no rule. The interface rules
       alone allow the next t0 only 9,295 cycles later.
     - high
     - Budgets recomputed. An inverse starts only if it can end before the
       earliest next forward start, and is otherwise dropped and counted. Late
       NR REs are replaced by zeros after a deadline and counted. Forward
       frames never wait.
     - bench run workload, bench run compressed, bench run nr_late
   * - DR6
     - With ``eg_ready`` low for about 11,000 cycles, the next symbol's I0
       rewrites a reorder half that egress is still reading, and 280 samples of
       the next symbol go out under the earlier tag.
     - high
     - No inverse frame, I0 included, starts before its reorder half has been
       completely sent. The drop rule covers the rest.
     - bench run backpressure
   * - DR7
     - An AHB transfer in the first cycle after the bus reset meets a slave
       still held by its own synchronizer. ``nr_ready`` stays high one cycle
       into a core reset. A counter read waiting on a core that enters reset
       hangs the bus.
     - high
     - ``ahb_hresetn`` is synchronous to ``fab_clk`` and has no synchronizer.
       ``nr_ready`` and ``eg_valid`` are gated by the core synchronizer's
       output. A pending snapshot ends with ERROR when the core enters reset.
     - bench run core_reset, bench run bus_reset
   * - DR8
     - After a core reset the core runs on reset values while the registers
       read back the programmed ones. A bus reset during a transfer can give
       the core a mix of bits.
     - medium
     - After a core reset the core requests the committed set and takes no
       traffic until it arrives. The held data register has no reset. A bus
       reset returns the storage to reset values and sets a status bit, and
       the core keeps its set.
     - bench run core_reset, bench run bus_reset
   * - DR9
     - One missing or early strobe shifts the symbol count until the next frame
       start and moves the cyclic-prefix strip by 8 samples.
     - medium
     - Each strobe is checked against the previous symbol's sample counts, a
       mismatch is counted, and the count resynchronizes at ``sym_frame``.
     - bench run strobe_errors
   * - DR10
     - At ``ANTENNAS`` = 5 the grid writes of F4 overlap the next symbol's
       ingress on a one-port memory, and the write-back budget cannot close.
     - high
     - No fix. The block is built at 4 with the nine macros of the
       requirements, and five antennas would need ingress parked in another
       memory, which is a different design. Values other than 3 and 4 are
       rejected at elaboration, and the specification says so.
     - lint run antennas_3_5 (``make lint-antennas``)
   * - DR11
     - The fakeram views are typical-only with a 50 ps input hold at every
       corner. At FF each of about 730 macro inputs needs three to five
       buffers (2,200 to 3,600 cells), and ``u_dl512`` has 512 data pins in
       24.5 um of edge.
     - medium
     - Each macro input is driven by a flip-flop at its pin and each output
       is registered before logic. About 5,600 hold cells are in the estimate,
       and a band about 20 um deep is kept along the pins of ``u_dl512``.
     - run record route-01 (hold at FF, hold buffers per macro)
   * - DR12
     - One mode bit per stage drives 64 to 96 select pins, and a Booth
       multiplicand bit about 36.
     - low
     - Mode bits are replicated per stage, the multipliers Booth-recode the
       data operand, and the twiddle registers are cloned.
     - fanout check after placement (scripts/fanout_check.tcl), run record
       place-01
   * - DR13
     - +1.0 has no Q1.15 code, and negating -32768 overflows.
     - low
     - The trivial factors bypass the multipliers, and negations
       saturate.
     - bench run full_scale
   * - DR14
     - Halving on the second stage of a pair lets stage 1 clip about 0.5% of
       the samples of an input at -9 dBFS.
     - low
     - The first stage of each pair halves.
     - bench run full_scale, model check (``make model-check``)
   * - DR15
     - The fakeram Liberty charges 1.345 pJ on every clock edge, about 3 mW a
       macro when clocked every cycle, twice the 1.5 mW that the requirements
       assume.
     - medium
     - Each macro clock is gated by its access enable.
     - power check and idle-power measurement (scripts/idle_power.tcl), run
       records signoff-03 and netlist-01
   * - DR16
     - Scan flip-flops alone take about 2,550 um\ :sup:`2`, and flip-flops
       with only a QN output add inverters in the delay lines, so the cell
       estimate is low.
     - low
     - Estimates raised to about 7,400 um\ :sup:`2` of cells and 57,000 cells
       with hold buffers. The outline is sized from the first synthesis, with
       the tap cells counted in the utilization.
     - first synthesis count and utilization script, run record synth-01
