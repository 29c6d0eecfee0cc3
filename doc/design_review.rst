Review table
============

This table is the result of the review of the architecture plan against the
requirements, and later changes of the architecture add rows to it. DR17 to
DR22 come from a second review of the plan, whose cases were then run on the
design. DR23 to DR27 come from the review of revision 2 of the plan, which
changes the roles of the 2048-word memories. DR28 to DR33 come from a review of
the specification's details, worked through cycle by cycle by a reviewer who
had no part in them, against the requirements, the plan, the review of
revision 2 and the specification. DR34 is the fault of release 1.0 that release
1.1 mends by an ECO, and the later rows come from a review of that change,
worked through cycle by cycle by a reviewer who had no part in it, against the
requirements, the specification and the change. DR40 to DR47 come from the
review of revision 3 of the plan, the five-antenna derivative ``dssm_a5``, and
DR48 was found while DR40 was worked through on its RTL. DR49 to DR53 come from
a review of the derivative's section of the specification by a reviewer who
had no part in it and worked concrete cases against the requirements and the
specification. DR54 to DR58 come from the review of revision 4 of the plan,
the power recovery of release 1.3 (``dssm_lp``), against the requirements and
the built design. DR59 to DR69 come from a review of the release 1.3 section
of the specification that worked concrete cases through it against the
requirements and the specification: the power budget, hold after fewer hold
cells, the delay-line structure against the 889 ps period and the latency, the
clock insertion delay, the scan order and scan definitions, and the spares
against the scan and power checks. DR70 and DR71 were found while the layout
of release 1.3 was taken through its sign-off, DR72 and DR73 while its two
surviving mutants were worked on, and DR74 and DR75 while its port arcs were
worked on against the drop-in rule.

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
       completely sent. The drop rule covers the rest. Revision 2 replaces
       this with abandonment of the output alone (DR24).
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
       rejected at elaboration, and the specification says so. Revision 2
       accepts five antennas (DR21).
     - ``make lint-antennas``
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
   * - DR17
     - The drop rule fixes the earliest next forward start at the next
       symbol's first useful sample plus 4,095 cycles. At the gateway's
       sample rate the next t0 is about 80,000 cycles away, yet I2 and I3 of
       every symbol are dropped whenever that sample comes at t0 + 5,200.
     - high
     - The earliest next t0 is recomputed in every cycle from the cycle and
       the useful samples still to come.
     - bench run compressed (symbol 5: its first useful sample 5,200 cycles
       after symbol 4's t0, then one turn of the antennas every 16 cycles,
       every antenna-symbol sent at the latency of workload)
   * - DR18
     - F3's last results leave only as I0's samples push them. With I0
       waiting 300 cycles for antenna 0's NR REs, F3's grid writes run past
       t0 + 5,200 and lose the port to the next ingress, and I3 later sends
       the previous symbol's bins.
     - high
     - Grid writes wait in a queue behind ingress, and reads stop while it
       fills. Flush samples already push F3 out when I0 waits for its reorder
       half. Revision 2 writes the grids to memories that ingress never
       writes, except grid 2 at three antennas, where the queue stays.
     - bench run nr_late (symbol 6: I0's message header 300 cycles late and
       symbol 7 at full rate from t0 + 5,200, every sample exact,
       GRID_WRITES_LOST 0), and nr_late at three antennas in ``make
       bench-antennas``, where grid 2 shares ``u_sample1`` with ingress.
       Every run requires GRID_WRITES_LOST 0.
   * - DR19
     - NR data carries only ``nr_first`` and ``nr_last``. After one late or
       missing NR symbol, every later symbol could be merged with its
       predecessor's map and REs.
     - high
     - Already handled by the design. Each message header carries its
       symbol's sequence number (14 x subframe + symbol). An older message is
       discarded and counted, and a newer one waits.
     - bench run nr_late (symbol 0: a stale message before it, symbol 2: a
       repeated old message and one numbered above 139, symbol 8: its
       message held until symbol 9's t0 and then discarded, NR_STALE and
       NR_FORMAT checked, every later symbol exact)
   * - DR20
     - ``core_rst_n`` reaches ``nr_ready`` and ``eg_valid`` through
       combinational gating, so an assertion 200 ps before a clock edge
       changes them inside the neighbours' setup window, and the packet
       buffer may retire a beat that a reset ``nr_ingest`` never takes.
     - high
     - The core reset is synchronized on assertion too, and the two ports are
       closed by a register one cycle before the logic behind them is reset.
     - bench run core_reset (a beat and a sample moving in the cycle of the
       reset, a counter read waiting as the core enters reset, every port used
       in the first cycle after release), port budgets in the sign-off timing
   * - DR21
     - The requirements accept five antennas, but ``ANTENNAS`` of 5 is
       refused. F4's write-back meets the next ingress, and the reorder
       memory's schedule cannot serve a fifth inverse in time.
     - high
     - Fixed by the memory roles of revision 2 (DR27). Five antennas build
       six 2048-word macros (``u_sample2`` added), no forward write-back or
       inverse read meets ingress, and the latency bound is 7,424 cycles.
     - ``make lint-antennas`` (3, 4 and 5 elaborate, 6 refused), and every run
       but contract_breach at five antennas in ``make bench-antennas``
   * - DR22
     - A slow symbol followed by one at full rate keeps every deframer rule,
       but the next t0 comes 9,295 cycles after t0 and I2 and I3 are dropped,
       while the requirements allow no loss.
     - high
     - Fixed by the memory roles of revision 2 (DR27). Outputs are written
       into grid halves already read, so inverse frames follow each other
       directly, and I1 reads a grid memory that ingress never writes, so the
       latency stays constant.
     - bench run compressed (symbol 2 at the closest t0 the stream allows,
       9,295 cycles after symbol 1's: every antenna-symbol sent, latency
       6,198 as in workload)
   * - DR23
     - At five antennas with the next t0 at t0 + 10,319, a draft placement put
       output 1 in the high half of ``u_sample2``. Antenna 4's ingress took
       that port about 205 times, the grid-write queue stopped reads, and I4
       started near t0 + 9,424, past the drop bound. The drop margin for read
       bubbles alone dropped I4 even with no wait.
     - high
     - At five antennas all grids and outputs are placed on ``u_grid0`` to
       ``u_grid2``, and egress of antennas 1 to 3 waits until the next output
       is complete. The drop rule and the NR deadline lose the read-bubble
       margin at four and five antennas.
     - compressed at five antennas in ``make bench-antennas`` (every
       antenna-symbol sent, latency 7,222 in every symbol)
   * - DR24
     - Abandoning unsent outputs at the next forward start (t0 + 9,303 with
       ``s`` = 8) left 1,011 samples of output 3 unsent in every compressed
       symbol, although its half is not written again until about
       t0 + 13,460.
     - high
     - An output is abandoned only when the next symbol's first write to its
       own half is issued, and counted in EGRESS_ABANDONED. Pipeline writes
       win over egress on every grid memory.
     - bench run compressed (nothing abandoned), bench run backpressure
       (symbol 1's output 3 held into symbol 2 and cut by a grid write,
       symbol 9's output 0 held into symbol 10 and cut, outputs 1 and 2
       abandoned unsent and output 3 sent exact, EGRESS_ABANDONED 4)
   * - DR25
     - Egress of output 0 ends ``g`` - 1 cycles after output 2's first write
       to ``u_grid0`` is due. With egress first, a 60-cycle hold of
       ``eg_ready`` pushed 52 writes into a 24-entry queue and lost 28. With
       writes first, output 0's last reads waited a whole slot.
     - high
     - Writes win. At three and four antennas the sequencer feeds ``D`` flush
       samples between I1 and I2, which moves no sample of output 0. At four
       and five antennas grid writes need no queue. DR30 sizes ``D`` for a
       hold of ``eg_ready``.
     - bench run backpressure (symbol 0: ``eg_ready`` held for 60 cycles
       during output 0, every output exact, none abandoned, GRID_WRITES_LOST
       0)
   * - DR26
     - At three antennas a draft placed grid 0 in ``u_sample1``. Its writes met
       F2's reads of the same macro for about ``R`` cycles, and output 0's
       writes there met the next ingress, so the latency depended on the next
       symbol.
     - medium
     - Grid 2 goes to the high half of ``u_sample1``, written after F2's reads
       end. Grids 0 and 1 and outputs 0 to 2 use ``u_grid0`` and
       ``u_grid1``.
     - every run but contract_breach at three antennas in ``make
       bench-antennas``, compressed included (latency 5,174 in every run)
   * - DR27
     - The requirements list one 2048-word memory per antenna with its samples
       and grid, and one reorder memory. With those roles no schedule sends
       every antenna-symbol with a constant latency of at most 6,400 in the
       compressed case: the frame after I0 reads a memory that ingress writes,
       and every output takes a write and a read on one port.
     - medium
     - No fix within those roles. The macro set is kept exactly (count, size,
       port type, power) and the roles change to sample and grid memories.
       The specification (section Memories) and the README state the
       departure and its reason.
     - bench run compressed, which the previous roles failed with two
       antenna-symbols dropped (run record bench-01)
   * - DR28
     - Late NR made the start rule drop the later frames of a symbol, and the
       last output that ran was then abandoned by the next symbol's grid
       writes. At four antennas with strobes 13,000 cycles apart and antenna
       0's first section held back, I0 waited at position 212 until its
       deadline near t0 + 12,124, I1 to I3 were dropped, and output 0 was
       abandoned after about 69 samples when grid 0 of the next symbol was
       written to P low. The whole symbol was lost although antenna 0 had
       run. Three antennas failed the same way, and five with antenna 1, 2 or
       3 late.
     - high
     - Each frame's NR deadline keeps room for every later frame of the
       symbol (1,024 + ``B`` + ``G`` each, and ``D`` before I2) once the frame
       has waited 12 cycles for REs. Late REs then cost zeros on their own
       antenna and no later frame is dropped. The earliest-start counter
       counts a lead of 5,199 cycles so that I0's reserve fits.
     - bench run nr_late, symbol 3 (antenna 1's data held past frame 1's
       deadline) and symbol 11 (antenna 0's sections held past its
       deadline): zeros on the late antenna, INVERSE_DROPS 0, EGRESS_ABANDONED
       0, every antenna-symbol sent. nr_late in ``make bench-antennas`` holds
       antenna 1 in symbol 3 at both counts, and antenna 0 at three and
       antenna 2 at five in symbol 11. At five nothing is lost. At three
       output 2 of symbols 1, 3, 4 and 8 completes past its start limit on P
       and is abandoned unsent (late_lost_antenna_symbols 4), and no frame is
       dropped.
   * - DR29
     - At five antennas in the compressed case with sections on time, the
       start rule's margin of 64 let I4 start at most 12 cycles after its
       planned start. The NR restart of 6 idle cycles at each boundary between
       inverse frames delayed the read requests by 16 cycles before I4, and I4 was
       dropped.
     - high
     - The margin is ``K`` = 24, derived from the RTL (read issue to merge
       input, the frame boundary, merge and an allowance), and each inverse
       frame starts its reads as soon as the frame before it has issued its
       last. The margin of this case is 36 cycles after the boundary losses.
     - compressed at five antennas in ``make bench-antennas``
       (INVERSE_DROPS 0, latency 7,222 in every symbol). No run counts the
       idle merge cycles at the boundaries.
   * - DR30
     - ``D`` = ``g`` - 1 gave output 0 almost no tolerance for a hold of
       ``eg_ready``. At four antennas with strobes 13,000 cycles apart, a
       60-cycle hold during output 0 made its last 52 samples wait about 1,024
       cycles behind output 2's writes to the other half of P, and in the
       compressed case a hold of about 70 cycles lost output 3.
     - medium
     - ``D`` is sized for a stated hold tolerance. With ``D`` = 126 a hold of
       up to 128 cycles during output 0 leaves no gap, and the interface
       specification states the gap of about one slot that a longer hold
       leaves.
     - bench run backpressure: holds of 60 and 128 cycles during output 0 of
       symbols 0 and 1 at 13,000 spacing, and of 100, 60 and 128 cycles during
       output 0 of symbols 3, 5 and 7, each followed at full rate by the next
       symbol, nothing abandoned in them and no pause inside an
       antenna-symbol longer than the hold and 8 cycles. The same holds run
       in backpressure at three antennas in ``make bench-antennas``.
   * - DR31
     - At five antennas in the compressed case a hold of about 58 cycles after
       output 1 had started lost three antenna-symbols. Output 2 waited a slot
       while grid 0 of the next symbol was written to Q low and was cut by
       grid 1 on Q high, output 3 was cut by grid 2 on P low, and output 4 was
       abandoned, with gaps of about 1,024 cycles inside them.
     - medium
     - An output of the symbol before the present one starts only within a
       start limit ``L`` of its memory, counted from the present symbol's
       forward start, so that its reads end before the next symbol first
       writes that memory. Otherwise it is abandoned unsent, and one
       antenna-symbol is lost instead of three.
     - backpressure at five antennas in ``make bench-antennas``: holds of 50,
       60 and 100 cycles during output 1 of symbols 3, 5 and 7, each followed
       at full rate, lose nothing at 50 and abandon output 2 unsent at 60 and
       100, every other sample exact (held_lost_antenna_symbols 7 with the
       holds across symbol boundaries). At four antennas bench run
       backpressure abandons symbol 9's outputs 1 and 2 unsent after a hold
       across the symbol boundary.
   * - DR32
     - The latency budgets, about 5,120, 6,150 and 7,170 cycles plus offsets,
       followed no one formula and left out the NR restart between I0 and I1,
       which delays output 0's last samples by 6 cycles.
     - low
     - The specification gives the latency once, as
       ``s`` + 1024 ``A`` + 2046 + ``R`` + ``e`` + 6.
     - the nine runs with sections on time and egress never held require the
       formula's value in every symbol: 6,198 cycles, and 5,174 and 7,222 in
       ``make bench-antennas``
   * - DR33
     - At three antennas the grid-write queue peaks at
       8 + floor((``R`` + 6) / 3) entries, 23 of 24 at ``R`` = 40, so it holds
       only while ``R`` is at most 44, and the specification did not state
       the bound.
     - low
     - The specification states the bound, and ``R`` is 40 as built.
     - ``make bench-antennas`` at three antennas (GRID_WRITES_LOST 0 in every
       run). No run fills the queue, because grid 2's writes end before the
       next ingress (in release 1.0 unless the NR REs of I0 trickled in), and
       no run checks the queue's peak.
   * - DR34
     - NR REs of one frame arrive with every wait for them shorter than 12
       cycles, slowly enough to pass the reserve of the later frames, and the
       next symbol is sent at full rate from t0 + 5,200 (budget 6). Release
       1.0 applied the second form of the NR deadline only after 12 waiting
       cycles in a row, so the frame was held to the first form alone, and the
       later frames of its symbol could not start and were dropped
       (INVERSE_DROPS) although the stream kept every contract.
     - high
     - The wait count takes every cycle that the frame waits for REs since it
       started, and the second form applies in each waiting cycle after 7 of
       them (DR37). A frame below the count goes no longer without a merge
       input than the allowance ``G`` that the earlier frames reserved for it,
       and REs on time, which wait only for the NR restart, are never cut
       (release 1.1, an ECO on the layout of release 1.0).
     - bench run nr_trickle at three, four and five antennas, which fails on
       the RTL of release 1.0
   * - DR35
     - Three antennas, next symbol at full rate from t0 + 5,200, every
       section on time but antenna 0's first data beat, held until
       t0 + 3,800. I0 waits 480 cycles and reaches no deadline, I2 ends at
       t0 + 7,266, and output 2 completes past its start limit on P and is
       abandoned unsent. A trickle in I0 with one wait every 2 positions does
       the same with 511 waits. The change's documents said that late REs
       cost zeros on their own antenna only, however spread, and the
       interface gave the loss of output 2 only for a late I1 or I2.
       Release 1.0 loses output 2 in the same cases.
     - medium
     - No change of the design. A reserve term for output 2 would cut I0
       after 8 waits at any spacing, because I0 runs inside the earliest-start
       counter's lead. The specification (NR deadline) and the interface
       specification (Flow control) state the loss and its condition: I2
       ending later than about ``E`` - 1,030, from NR waits of I0 and I1 of
       about 470 cycles in all with the next symbol at full rate.
     - nr_late at three antennas (late I1 and I2, four outputs abandoned) and
       nr_trickle at three antennas (I0 of symbol 1 and I1 of symbol 3 cut,
       output 2 of both abandoned, no frame dropped)
   * - DR36
     - The run that DR34 names did not exist (the bench patch was empty), and
       the target that must see it fail on release 1.0 passed on any failure,
       an unknown run or a compile error included.
     - medium
     - The bench patch holds run nr_trickle, and ``make eco-trickle-v1.0``
       passes only when the run fails with antenna-symbols dropped.
     - ``make eco-trickle-v1.0`` in CI, and the planted fault that puts back
       the RTL of release 1.0 under the configuration of release 1.1
   * - DR37
     - A first form of the change armed the second form of the NR deadline
       after 8 waits, and the cut came in a ninth waiting cycle, so a frame
       cut by it went 9 cycles without a merge input against its allowance
       ``G`` = 8. At five antennas in the case of budget 6, with I0 to I3 each
       trickling to a cut, the room at each later load fell by one (12, 7, 6,
       5, 4), and I4 kept only 6 of ``K``'s 8 cycles of allowance.
     - low
     - The second form is armed after 7 waits and keeps its 8 cycles, so a
       cut frame goes exactly ``G`` cycles without a merge input. A frame on
       time waits 6 cycles at most and is still never armed.
     - bench run nr_trickle, one cut frame in each of two symbols at three,
       four and five antennas, none dropped. The chain of four cut frames at
       five antennas ran only in the review's own copy of the bench, on the
       first form of the patch.
   * - DR38
     - The specification gave the reserve's room at I0 as at least 20 cycles,
       shrinking only in waiting cycles, but I0's first read result takes 4
       of them, and the ``D`` flush samples and I2's ingress bubbles at three
       antennas take more.
     - low
     - The specification gives 20 at the load and 16 at the first read
       result, and names the terms ``D_a`` and ``B_r`` that give back the
       other cycles.
     - no run; figures from a display of the budget in a copy of the RTL
   * - DR39
     - "REs on time" was not defined. With one section per PRB and
       ``nr_valid`` offered in a random 70% of cycles, frames waited 8 cycles
       in all though no section was late, and at 50% every frame was cut.
     - low
     - The interface specification (Flow control) defines sections on time:
       the frame's beats back to back from the start of its inverse frame,
       and the next antenna's first section header or the message's end
       before the frame ends its last section.
     - no bench run; in the review's case with 50 one-PRB sections per
       antenna and ``nr_valid`` high, every frame waited 6 cycles or none
   * - DR40
     - Five antennas, strobe of symbol n + 1 at t0 + 1 and that of n + 2
       13,000 cycles later. Output 4 of symbol n is still sent after the
       strobe of n + 2 (380 reads to go), which writes the context slot of
       symbol n, so anything that egress or its abandon accounting read from
       the context would be wrong for those samples.
     - medium
     - No change. Egress reads nothing from the context: each output's
       completion record holds its antenna, memory, half and slot number, and
       the slot number is compared only with the slot of the latest forward
       start, which changes at a forward start and never at a strobe
       (specification, section Five-antenna schedule). At three and four
       antennas the last sample of symbol n leaves 4,124 and 2,571 cycles
       before that strobe when egress is not held.
     - bench run compressed of ``dssm_a5``, three symbols at the earliest
       strobes, every antenna-symbol exact and counted (run record bench-03)
   * - DR41
     - Eight chains of equal length cannot keep the four-antenna chain length
       at five antennas.
     - low
     - Eight chains, so the port list is that of ``dssm``. Chain 7 keeps the
       151 ``fab_clk`` flip-flops, and chains 0 to 6 take the ``core_clk``
       flip-flops, balanced to within a few (specification, section
       Five-antenna derivative).
     - the scan shift simulation through every chain of ``dssm_a5`` (run
       signoff-17)
   * - DR42
     - The width left for the pin bands and the channel at five antennas was
       overstated, and release 1.0's 20 um band at every memory does not fit.
     - low
     - The bands of the 2048x39 memories are sized from their own 52 inputs
       (4.05 um for a mirrored pair), ``u_dl512`` keeps 20 um, and the
       floorplan stage and check measure the channel (49.22 um against the
       12.10 um it must hold).
     - run records a5-place-01 and a5-route-01, floorplan check and hold at
       each memory input in run signoff-17
   * - DR43
     - The locked cell figure of ``dssm_a5`` (102,000) is a ceiling of twice
       the plan, so a synthesis without the delay-line macros would pass the
       size check.
     - medium
     - No change. The locked figure is set at twice each level's estimate,
       because synthesis settings alone move the count by about half. A
       missing macro fails the macro, floorplan and LVS checks, and the README
       gives the synthesized and placed counts against the planned 51,000.
     - synthesis and final counts of ``dssm_a5`` in the runs table (run
       signoff-17)
   * - DR44
     - Five antennas, compressed case (next t0 at t0 + 10,319). Neither the
       NR stall that I0 to I3 can take before I4 is cut or dropped nor the
       egress hold before an antenna-symbol is lost was derived, and the
       plan's margin rested on flush samples that it did not state.
     - medium
     - The specification (section Five-antenna schedule) derives both: I0 to
       I3 can wait 14 cycles in all beyond their NR restarts (at most
       8 + 2 ``a`` up to the end of frame ``a``), past which the waiting frame
       is cut and I4 keeps its REs, and the longest hold without loss is 48
       cycles during output 3 (1,003, 59, 53 and 52 during outputs 0, 1, 2
       and 4). Both rest on flush samples filling the cycles between I4's
       last merge input and the next forward start. With sections on time and
       no hold nothing is lost.
     - bench run compressed of ``dssm_a5`` with ``+nr_stall=8
       +egress_hold=48``: NR stall of I0 at 8 and 9, of I3 at 14 and 15, hold
       of 48 and 49 during output 3 (run record bench-03)
   * - DR45
     - The latency budget is stated three ways (256, about 250 and 254 at
       five).
     - low
     - No change. The specification derives the latency of the built design
       (``s`` + ``R`` + ``e`` = 50 at four and five antennas), and the bench
       measures it against 1,024 (``A`` + 2) + 256.
     - latency goals of each level (6,198 and 7,222 cycles)
   * - DR46
     - Four equal full-scale samples 256 apart halve to 32,767 in stage 1 and
       saturate in stage 2.
     - low
     - No change. The specification states that a full-range input clips in
       the unscaled stages, and the model saturates at every stage as the RTL
       does.
     - bench run full_scale against the model, at four and five antennas
   * - DR47
     - AHB-Lite allows ``ahb_hresetn`` to be asserted asynchronously, and with
       ``fab_clk`` stopped the slave would keep ``ahb_hreadyout`` low.
     - low
     - No change. The interface specification and the integration notes
       require ``ahb_hresetn`` synchronous to ``fab_clk`` and held for at least
       one edge, and it is timed as an AHB input.
     - bench run bus_reset, at four and five antennas
   * - DR48
     - Five antennas, I4 dropped by the start rule (first useful sample of
       the next symbol 37 cycles early, or run contract_breach). The drop
       comes at I3's last merge input, about 30 cycles before output 2 is
       complete, and egress marked output 2, not output 3, as followed by a
       dropped frame. Output 3 then waited for an output 4 that never came
       and was abandoned although it was complete 324 cycles after the next
       forward start, inside its start limit of 2,084. Two antenna-symbols
       were lost for one drop.
     - medium
     - Egress keeps the antenna of the first dropped frame and marks the
       completion record of the output just before it alone (``dssm_a5``
       only, in the logic that exists at five antennas). Three and four
       antennas have no such wait and are not affected.
     - bench run contract_breach of ``dssm_a5`` (output 3 sent after I4 of
       symbol 5 is dropped), which failed before the change (run record
       bench-03)
   * - DR49
     - The first bench list of ``dssm_a5`` held run contract_breach timed for
       four antennas, which loses antennas 3 and 4 of symbol 1 at five, and
       no configuration ran nr_trickle at five.
     - high
     - contract_breach is timed for four and five antennas, and nr_trickle
       runs beside the twelve runs of ``dssm_a5``.
     - the bench check of ``dssm_a5`` (runs bench-03 and signoff-17)
   * - DR50
     - The hold slack at a memory input cannot tell a good band from a
       crowded one, because repair raises every input to its margin wherever
       a cell fits.
     - medium
     - The bands are judged by the hold cells per input, their distance from
       the pin edge, the setup from each pin register to its memory input and
       legal placement, besides the hold (``make a5-make-macro-inputs``).
       On the routed layout each memory input has 0.7 to 2.1 hold cells, none
       more than 1.8 um from the pin edge, inside the 4.05 um bands, and
       setup at the inputs keeps at least 519 ps.
     - run record a5-route-01 and the integration notes
   * - DR51
     - The specification said that figures resting on the fakeram Liberty are
       timed with a 10% derate, but the derate reaches the macros' delay arcs
       only, not their 50 ps setup and hold checks. Derated too, the hold
       check at a memory input would be 55 ps.
     - medium
     - No change of the constraints, which follow the sign-off command's
       timing rules for typical-only views and are those of ``dssm``. The
       specification states that the checks are taken at their typical
       values, and the effect of a derated check is measured.
     - ``make a5-make-macro-inputs SDC=constraints/macro_check_derate.sdc``
       on the routed layout of ``dssm_a5`` (the flow's parasitics, FF): the
       worst hold at a memory input falls from 7.7 to 2.7 ps
       (``u_sample1``), and every macro input still meets hold
   * - DR52
     - The band-sizing text miscounted: it gave 53 inputs for a 2048x39 (52
       and ``clk``), 60 um for 20 um bands everywhere (84 um with two pin
       edges facing the pipeline input), and a density argument that did not
       hold.
     - low
     - The specification gives the sizing from the pair's 104 inputs over
       the 94.4 um that the input pins span, and the widths.
     - no run
   * - DR53
     - The derivative's plan gave the block 3% of IR drop per rail but not its
       share of the limit, which the requirements divide between levels.
     - low
     - The block takes 1.5% per rail, as ``dssm`` does, and the chip's grid
       the rest.
     - ir check of ``dssm_a5`` (VDD and VSS drop, run signoff-17)
   * - DR54
     - The frozen table keeps ports, pins, pin order and outline, which cover
       the signal pins and the die but no supply strap. Release 1.1's LEF has
       VDD on 18 M9 straps at x = 8.56 + 10.8 ``k`` um (``k`` = 0 to 17) and
       VSS on 19 at x = 5.36 + 10.8 ``k`` um (``k`` = 0 to 18), each 1.6 um
       wide. A mesh moved 3.2 um west to clear re-placed macros puts VDD where
       release 1.1 has VSS, every check still passes, and each chip via on the
       old VDD straps lands on VSS.
     - high
     - Release 1.1's M8 and M9 mesh is kept exactly, and a rebuilt entry of
       the sign-off configuration compares release 1.3's LEF with release
       1.1's committed LEF.
     - the rebuilt entry on ``views/1.1/dssm.lef`` in the sign-off of
       ``dssm_lp`` (run signoff-20)
   * - DR55
     - The port budgets count from the mean clock arrival at the port
       registers, about 270 ps for ``core_clk`` at SS in release 1.1, and
       layouts of this block have given 247 to 325 ps. A tree at 300 ps still
       signs off alone, but in the chip the launch of the abutting deframer
       on ``lte_*`` arrives about 30 ps early against the capture, and with
       the 0 ps minimum input budget hold at FF fails by about that much less
       the deframer's own delay. At 240 ps ``eg_*`` takes 30 ps from the
       framer's setup.
     - high
     - The mean insertion delay of ``core_clk`` and ``fab_clk`` at the port
       registers stays within 5 ps of release 1.1's at SS and at FF, and the
       flow trims the new trees towards release 1.1's arrivals. No port arc
       of release 1.3's Liberty asks more of the chip than release 1.1's by
       over 5 ps (DR60).
     - ``make lp-drop-in`` on both final layouts and both releases' Liberty
       files (run signoff-20)
   * - DR56
     - The macros take about 25.6 mW (the locked 9.9 mW, about 14.5 mW of
       access energy and 1.2 mW of leakage), so the standard cells take about
       23 mW and the cut is about 12% of them. Two of the plan's sources are
       worth almost nothing: changing every SLVT cell to LVT saves at most
       0.06 mW, and the memory wrappers already clock a macro only on an
       access. Removing all hold cells off the macro inputs saves at most
       about 1 mW.
     - medium
     - Threshold voltage and macro enables are dropped as sources. Release
       1.1's power is split by unit and kind of cell before the first layout,
       which puts standard-cell leakage at 0.07 mW, the hold cells off the
       macro inputs at 0.31 mW and the delay lines of stages 5 to 8 at
       3.87 mW in their registers and gated clock. Release 1.3 takes
       addressed delay lines for stages 5 to 8 and a frame window for the
       delay-line advances of stages 1 to 8.
     - run record power-01, and the before-and-after table by group (run
       signoff-20)
   * - DR57
     - Release 1.1 gives the chip +6.9 ps of hold at FF, and its next worst
       paths are shift paths at +8.5 to +8.9 ps behind hold cells. Release
       1.3 removes shift-path hold cells, the flow repaired to its own 5 ps
       margin, and sign-off has read 2.2 to 3.2 ps below the flow on this
       block, so those paths would sign off near +2 ps. Flat chip timing has
       read hold inside a block 4 to 6 ps worse than the block alone.
     - medium
     - A locked goal of hold slack at least +6 ps in sign-off, and a routed
       repair margin of 10 ps in the flow of release 1.3 (DR59).
     - the hold goal in every sign-off of ``dssm_lp`` (run signoff-20)
   * - DR58
     - The floorplan check counts every scan flip-flop and requires each to
       be stitched, so tied-off ``SDFHx1`` spares fail it. Plain flip-flops as
       spares would let a later metal fix add a register that no chain tests.
     - low
     - Spare flip-flops are scan flip-flops stitched into the chains with
       their data input tied, on a clock gate whose functional enable is tied
       off, and counted in the chain lengths.
     - floorplan and scan checks and the scan shift simulation through every
       chain on the layout of ``dssm_lp`` (run signoff-20)
   * - DR59
     - The routed hold repair ran only where the worst hold read under
       9.2 ps, with a margin of 10 ps. A layout whose worst routed hold read
       9.2 ps got no repair, and with sign-off reading 2.2 to 3.2 ps below the
       flow it could sign off at +6.0 ps, at the goal with no margin.
     - high
     - Every routed path under 10 ps is repaired up to 10 ps, so the trigger
       equals the margin. The release is judged on the sign-off command's own
       timing, and a last hold shortfall there is mended by the ECO stage, a
       script on the routed database.
     - the hold goal in the sign-off of ``dssm_lp`` (run signoff-20)
   * - DR60
     - The first draft of the drop-in rule bounded the port arcs only where a
       change asks more of the chip's setup. The hold side (the hold
       requirement at an input, the minimum clock-to-output) and the pin
       capacitances, clock pins included, can move as well, and a release 1.3
       that moved them would pass the rule.
     - medium
     - The comparison takes every arc both ways (a larger setup or hold
       requirement at an input, a larger maximum or a smaller minimum
       clock-to-output, each within 5 ps) and every pin's capacitance. It is
       seen to fail on a raised arc.
     - ``make lp-drop-in`` (run signoff-20) and its planted fault
   * - DR61
     - The new order and the spares change the chain lengths and chain ends,
       so the chip's test patterns and its shift-mode timing at the scan ports
       change.
     - medium
     - The integration notes state the new chain lengths, the release hands
       over the scan definitions of the new order, and the chip regenerates
       its patterns. The shift mode's port arcs are in the Liberty of release
       1.3.
     - scan shift check on the final netlist (run signoff-20), views of
       release 1.3
   * - DR62
     - Burst power falls and idle power barely moves, so the idle ratio rises
       from release 1.1's 9.7% (run signoff-14) to about 11% by estimate. The
       entry clock gates of the addressed delay lines take the ungated core
       clock at their clock pins in idle too.
     - medium
     - Both releases' idle figures and ratios are given against the 15% limit.
       Each entry gate is enabled only by its stage's advance and its pointer
       decode, so no entry opens in idle, and the load of the entry gates'
       clock pins on the ungated clock is measured within the clock figures of
       the before-and-after table.
     - idle-power check of ``dssm_lp`` (run signoff-20)
   * - DR63
     - The savings estimate left out the pointer copies, the entry gates, the
       toggling of the read multiplexers, the spare cells, extra hold cells
       and the macro accounting per clocked cycle.
     - medium
     - The measured figures settle it. Power is read at placement and at
       global route with the workload activity, and the run record gives the
       before-and-after table by group.
     - runs lp-route-01 and signoff-20
   * - DR64
     - The specification put the scan stitch of release 1.3 after clock tree
       synthesis, while the section Scan and CI stitch after global
       placement.
     - low
     - The release 1.3 section states both steps: a stitch by location after
       global placement, as in the other releases and in CI, then an order
       within each chain by clock gate and clock arrival once the tree is
       built.
     - floorplan and scan checks (run signoff-20)
   * - DR65
     - The spare clock gates draw clock-pin power and each sits on some clock
       and chain.
     - low
     - The integration notes list each cluster's clock gate with its clock
       and its chain. The gate's functional enable is tied off, so the spare
       flip-flops get no functional clock.
     - the spare list (``make lp-spares``, run lp-route-01)
   * - DR66
     - The delay-line text was one advance out. A sample pushed at advance
       ``k`` is read into the head at ``k`` + ``L`` - 1 and used by the
       butterfly at advance ``k`` + ``L``.
     - low
     - Text corrected.
     - no run of its own. The bench's runs pass on the patched RTL (run
       lp-rtl-01).
   * - DR67
     - The frame-window text used ``D`` for a stage's delay, where the rest of
       the section uses ``L``.
     - low
     - The text uses ``L``.
     - no run
   * - DR68
     - The locked bench cannot see a frame window that stays open for ever,
       because the outputs stay right and only the power changes, so a
       stuck-open window passes every bench run.
     - low
     - An RTL check counts each stage's advances per symbol in the workload
       and compares them with the table of the specification. It is seen to
       fail on a planted stuck-open window.
     - ``make lp-advance-check`` (run lp-rtl-01)
   * - DR69
     - The section gave standard-cell leakage as about 0.2 mW in one place and
       0.07 mW in another.
     - low
     - 0.07 mW, the figure of run power-01. The 0.2 mW is named as the plan's
       estimate.
     - no run
   * - DR70
     - The timer takes the output of a clock gate whose functional enable is
       tied low as constant 0, whatever its test enable does, so the spare
       flip-flops have no clock in scan shift either, and the shift paths
       into and out of them are not timed by the flow, the sign-off or the
       project's flow check. The sign-off's equiv check also leaves 24 of the
       64 spares undecided.
     - medium
     - A check of the project lifts the ties in a timing session of its own
       and times every path into and out of the spare flip-flops in scan shift
       at SS and FF, and fails with the ties kept. The final netlist, spares
       included, is proved equal to the RTL with ``scan_en`` at 0. Both
       sign-off items are open with a reason that names the tool.
     - ``make lp-spare-timing`` and ``make lp-make-final-equivalence`` (run
       signoff-20)
   * - DR71
     - The SDC check reads the hand-off SDC of release 1.3 6 ps above the
       flow's routed report at SS setup. The router's timer reads the worst
       path, through two clock gates from ``u_twiddle1`` to ``u_stage3``, 6 ps
       worse than the static timer does with the same functional constraints,
       and at FF the drop-in scenes of the routed repair move the flow's figure
       by 1.7 ps. The hand-off SDC agrees with the constraints in the static
       timer.
     - low
     - Open. The check and its tolerance are kept, and the fault that rests on
       the check is listed in ``signoff/pending``.
     - ``make lp-make-sdc-check`` (run signoff-20)
   * - DR72
     - Control mutant 92 of the sign-off's draw, which holds the owner-flag
       lookup enable on in every cycle that is not inverse, changes no port
       and no pipeline write in any bench run: an idle lookup repeats the
       last forward output's offset and context. The locked bench cannot
       catch it, and the sign-off's mutants check has no way to take a check
       that looks inside the design.
     - low
     - A monitor of the project checks that the owner flags are looked up
       once for each grid word, five cycles before its write, and at no other
       time, in the workload, nr_late, contract_breach and nr_trickle runs. It
       fails with the mutant planted by hand while the bench passes. The
       sign-off's figure stays 18 of 20.
     - ``make lp-flags-check`` and ``lp-flags-check-fault`` (run lp-rtl-01)
   * - DR73
     - Control mutant 109 is reachable only outside the stream contract,
       through the sequencer: when the early start of the next inverse frame
       falls in the cycle of the last pop of the frame before, the sequencer
       starts that frame twice, reads of a memory meet writes to it, and the
       block stops producing output. A k-induction proof over the sequencer,
       feed, output stage, transform control and memory bank, with every other
       unit's outputs free, shows no state with a write and a read on one
       memory given that the two never coincide. Release 1.1 has the same
       logic.
     - medium
     - Open. Gating the early start with the end of the inverse frames removes
       the double start in a scratch copy, with the thirteen bench runs
       unchanged, but changes release 1.1's function and is left to a later
       release. The scratch run that reaches the case cuts a symbol short and
       times the next strobe onto the last pop, outside the stream contracts;
       that no stream within them reaches it rests on reasoning, not on a
       proof.
     - the proof and the scratch run (run lp-rtl-01), no bench run
   * - DR74
     - The port taps of the routed repair measured each group of port
       registers on the placement estimates that the root trim leaves, where
       their text and the drop-in rule mean the extracted parasitics. They put
       the gated groups of ``nr_data``'s registers 11 ps late, which the
       extracted SPEF puts 12 ps early, so ``nr_data``'s setup arcs grew by
       about that much.
     - medium
     - The SPEF is read again before the taps, and under drop-in scenes a tap
       is chosen by how far the ports that reach the group miss their
       budgets, since a tap buffer also changes the clock slew and with it
       the registers' setup and hold times. Drop-in misses fell from 263 to
       213 at SS and from 191 to 117 at FF with the other changes of that
       layout.
     - ``make lp-drop-in`` (run lp-route-02, layout 6)
   * - DR75
     - Many port arcs of release 1.3 are limited by their registers' setup and
       hold window rather than by where it sits: the clock slew at small
       groups of port registers (9.7 ps against 26.3 ps at
       ``u_lte_ingress.valid_q``) and the data slew at ``ahb_hwdata``'s
       registers differ from release 1.1's, and the setup and hold times
       follow them, so no shift of clock or data brings both arcs within
       5 ps.
     - high
     - Open. Sizing, centering and taps chosen by the budgets bring the misses
       to 159 at SS and 99 at FF. Clock branches of the port registers built
       to release 1.1's arrival and slew, and the last cell before each port
       register sized for release 1.1's data slew, were not tried.
     - ``make lp-drop-in`` (run lp-route-02, layout 12)
