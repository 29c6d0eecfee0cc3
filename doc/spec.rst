Linnet-DSSM specification
=========================

Linnet-DSSM merges the downlink LTE and NR traffic of one 4T4R radio unit that
shares a 10 MHz carrier between the two radio access technologies. LTE arrives
as time-domain samples from the CPRI deframer. Each antenna's symbol is
transformed by a 1024-point FFT to a grid of resource elements (REs), NR REs
replace the LTE REs wherever NR owns them, and the inverse FFT of the merged
grid goes to the CPRI framer as time-domain samples. One radix-2\ :sup:`2`
single-path delay feedback (SDF) pipeline performs both transforms for all
antennas.

The block is hardened flat on ASAP7 with a core clock of 1,125 MHz. It
contains about 50,000 placed cells and nine SRAM macros. The gateway
carries six instances, one per radio unit. Everything seen at the ports and
registers is specified in the interface specification. The chip-level view is
given in the integration notes.

Function
--------

The block handles one symbol at a time for all antennas. The parameter
``ANTENNAS`` sets the number of antenna-carriers. The block is built with 4,
and 3 is also accepted (see `Antenna count`_).

LTE ingress receives the antennas' samples round-robin on one 32-bit stream
with an antenna tag. A symbol strobe marks the first sample of each symbol,
cyclic prefix included. The cyclic prefix is dropped, and the 1,024 useful
samples of each antenna are written to that antenna's memory.

Once the last antenna's last useful sample has been written, the pipeline runs
the forward transform of each antenna in turn and writes each result as a grid
to the upper half of the same antenna memory. Each grid word carries owner flags
that record whether the RE is reserved for LTE (control region or cell-specific
reference signal) and which physical resource block (PRB) it belongs to.

For the inverse transforms the grid is read in ascending frequency. NR ingest
supplies the NR REs of the same antenna in the same order, expanded from block
floating point to 16 bits. For each RE the merge takes the NR value where NR
owns the RE and the LTE value elsewhere, and counts a collision where the loser
carries signal. The inverse transform writes the time samples to the reorder
memory, from which egress sends them in natural order with the antenna tag.

Configuration and counters are accessed over AHB-Lite on the fabric clock.
Configuration is written to register storage and applied by a commit. At each
symbol strobe the committed set is copied into the symbol's context, which
all units use for that symbol.

Numerics
--------

The numerics are bit exact. The reference model and the RTL must agree bit for
bit on all outputs.

Samples are complex with 16-bit two's complement I and Q. In the rules below,
``sat16(v)`` clips ``v`` to the range -32768 to 32767, and ``rhu(v, s)`` is
round half up by ``s`` bits, ``floor((v + 2^(s-1)) / 2^s)`` for ``s`` of 1 or
more and ``v`` for ``s`` of 0. The rules apply to I and Q separately unless
they name both.

Butterflies and scaling
~~~~~~~~~~~~~~~~~~~~~~~

The transform is decimation in frequency with ten radix-2 stages, numbered 1 to
10, which form five radix-2\ :sup:`2` pairs. Stream positions within a frame
are numbered 0 to 1023. Stage ``s`` has the delay ``L = 2^(10-s)`` and combines
the positions ``i`` and ``i + L`` of each block of ``2L`` positions, with ``i``
in the first half of the block. With ``a = x[i]`` and ``b = x[i + L]``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Output at ``i``
     - Output at ``i + L``
   * - Odd (1, 3, 5, 7, 9), first of a pair
     - ``rhu(a + b, 1)``
     - ``sat16(rhu(a - b, 1))``
   * - Even (2, 4, 6, 8, 10), second of a pair
     - ``sat16(a + b)``
     - ``sat16(a - b)``

The halved sum of two 16-bit values always fits in 16 bits. The halved
difference reaches +32768 for ``a`` = 32767 and ``b`` = -32768, which is why
it saturates.

Each direction halves five times, so the forward output is the DFT divided by
32 and the inverse output is the unnormalized inverse DFT divided by 32. A
forward transform followed by an inverse one has unity gain, and LTE passes the
block at unity gain.

The halving sits on the first stage of each pair. That stage takes the raw
input, where a full-scale sum would otherwise overflow, and the unscaled second
stage then works on halved values. With the halving on the second stage
instead, stage 1 clipped about 0.5% of the samples of an input at -9 dBFS (the
review table, DR14).

Trivial factors
~~~~~~~~~~~~~~~

In each even stage the factor -j (forward) or +j (inverse) is applied to ``b``
before the butterfly in the second half of each block of ``4L`` positions,
that is at positions ``3L`` to ``4L - 1`` of the block. The factor is an exact
swap with a saturated negation:

* -j maps ``(re, im)`` to ``(im, sat16(-re))``
* +j maps ``(re, im)`` to ``(sat16(-im), re)``

The negation saturates because -(-32768) has no 16-bit code. No multiplier is
needed between the two stages of a pair, as in the radix-2\ :sup:`2` stage of
"Configurable SDF FFT/IFFT processors", section 3.

Twiddle multipliers
~~~~~~~~~~~~~~~~~~~

A twiddle multiplier follows stages 2, 4, 6 and 8, that is after pair ``p`` of
0 to 3. For pair ``p`` let ``M = 1024 / 4^p`` (1024, 256, 64 and 16). The
element at position ``m`` of each block of ``M`` positions is written as
``m = (M/4) q + n3``, with ``q`` in 0 to 3 and ``n3`` in 0 to ``M/4 - 1``. It
is multiplied by ``W_M^e`` with ``e = n3 * bitrev2(q)``, where ``bitrev2``
maps ``q`` of 0, 1, 2 and 3 to 0, 2, 1 and 3. ``W_M^e`` is
``exp(-j 2 pi e / M)`` in the forward direction and its conjugate in the
inverse direction.

The twiddles come from one table of 1,024 entries indexed by
``t = e * 1024 / M``:

* ``C[t] = round(32768 cos(2 pi t / 1024))``
* ``S[t] = round(32768 sin(2 pi t / 1024))``

Both are rounded to nearest (no entry is a tie) and then clipped to 32767,
giving Q1.15. The forward twiddle is ``C[t] - j S[t]`` and the inverse twiddle
is ``C[t] + j S[t]``. Writing the twiddle as ``c + j d`` and the element as
``a + j b``, the product is

* ``re = sat16(rhu(a c - b d, 15))``
* ``im = sat16(rhu(a d + b c, 15))``

with both sums formed exactly in 33 bits.

Two exponents bypass the multiplier. For ``e`` = 0 the element passes
unchanged, because +1.0 has no Q1.15 code. For ``e = M/4`` the element gets
the trivial factor of the direction (-j forward, +j inverse) with its saturated
negation. All other exponents are multiplied. The exponents ``M/2`` and
``3M/4`` never occur.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse uses the same pipeline with the conjugate twiddles and the
conjugate trivial factor (+j for -j), as "Configurable SDF FFT/IFFT
processors", section 2 describes for the inverse DFT. Its division by the
length is the five halvings of the inverse pass together with those of the
forward pass. The direction is taken from the frame descriptor (see
`Transform structure`_).

Output order, grid order and the odd-sample negation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transform output is in bit-reversed order. Output position ``p`` holds bin
``k = bitrev10(p)`` of the forward transform, or time sample ``n = bitrev10(p)``
of the inverse transform.

The forward output for bin ``k`` is stored at grid offset ``j = k XOR 512``,
which is memory address ``1024 + j``. Bin ``k`` has the frequency ``k`` for
``k`` below 512 and ``k - 1024`` above, so the offset ``j`` has the frequency
``f = j - 512`` (-512 to 511), and a rising read of the grid is in ascending
frequency. The inverse reads the grid at ``j`` = 0 to 1023 in order, because NR
sections arrive in ascending frequency and NR ingest holds no more than the
RE it is about to deliver (the review table, DR1).

The inverse input at position ``j`` is therefore ``X[(j + 512) mod 1024]``. Its
output at time index ``n`` is

``sum_j X[(j + 512) mod 1024] exp(+j 2 pi j n / 1024)``
``= sum_k X[k] exp(+j 2 pi (k - 512) n / 1024)``
``= exp(-j pi n) x[n] = (-1)^n x[n]``

so the shift by half the band multiplies the odd time samples by -1. The
most significant bit of ``p`` is the least significant bit of ``n``, so the odd
samples are exactly the output positions 512 to 1023. These are negated with
``sat16`` on both components, and the result is time sample ``n``.

Rounding bias after the forward transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round half up moves an odd sum up by half an LSB, so on data with random
parity each halving adds a bias of about +1/4 LSB to its outputs. The bias is
a constant and collects in bin 0. The sums of stage 1 reach DC through four
more halvings, so their 512 biased values contribute ``512 / 16`` times the
bias. Stages 3, 5, 7 and 9 contribute 16, 8, 4 and 2 times, 62 times in all,
which is about 15 LSB on I and Q at DC (estimate). The other bins carry a
few LSB of rounding noise. This sets the collision threshold described in
`Collisions`_.

Numerical accuracy
------------------

The signal-to-quantization-noise ratio (SQNR) of the bit-exact model is
measured by the model check (``make model-check``) against a double-precision
transform. Levels are complex RMS relative to full scale (32,768). The figures
below are from that check's run in the simulator at commit a2b5a52 (seed 1).
A second run under the sign-off command's simulator agreed within 0.3 dB.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Input
     - Forward (dB)
     - Round trip (dB)
   * - Random, -12 dBFS
     - 71.8
     - 69.2
   * - Random, -20 dBFS
     - 63.8
     - 61.3
   * - Random, -30 dBFS
     - 54.0
     - 51.5
   * - Tone in bin 37, amplitude 1,000
     - 61.0
     - 57.4
   * - Full-range uniform I and Q
     - 10.5
     - 10.3

The forward transform is compared with the double-precision DFT divided by 32,
bins in natural order. The round trip (forward, grid order, inverse,
odd-sample negation) is compared with the input. Rounding leaves about 2.1 LSB
RMS (complex) at the output, so an unclipped input at L dBFS gives about
L + 84 dB forward and L + 81 dB round trip. The check requires L + 78 and
L + 75, which leaves 6 dB of margin. A full-range uniform input clips about 8%
of components in the five unscaled stages, which bounds its ratio near 9 dB.
The check requires 8 dB for it.

Transform structure
-------------------

The pipeline follows the SDF stage of "Configurable SDF FFT/IFFT processors",
section 3: each radix-2 stage has a delay line of ``L`` samples that holds the
first half of each block, combines it with the second half, and feeds the
difference back. Natural order goes in and bit-reversed order comes out. All
stages are registered.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 15 35

   * - Stage
     - Delay
     - Delay line
     - Scaling
     - Follows the butterfly
   * - 1
     - 512
     - ``u_dl512`` (fakeram7_64x256, eight samples a word)
     - halve
     -
   * - 2
     - 256
     - ``u_dl256`` (fakeregfile_128x64, two samples a word)
     - none
     - twiddle multiplier, ``M`` = 1024
   * - 3
     - 128
     - ``u_dl128`` (fakeregfile_64x64, two samples a word)
     - halve
     -
   * - 4
     - 64
     - ``u_dl64`` (fakeregfile_64x64, one sample a word)
     - none
     - twiddle multiplier, ``M`` = 256
   * - 5
     - 32
     - flip-flops
     - halve
     -
   * - 6
     - 16
     - flip-flops
     - none
     - twiddle multiplier, ``M`` = 64
   * - 7
     - 8
     - flip-flops
     - halve
     -
   * - 8
     - 4
     - flip-flops
     - none
     - twiddle multiplier, ``M`` = 16
   * - 9
     - 2
     - flip-flops
     - halve
     -
   * - 10
     - 1
     - flip-flops
     - none
     -

The registers of the macro wrappers count in the length of their delay lines.

Advance
~~~~~~~

The pipeline is driven by its input valid. A stage advances by one sample
when a valid sample reaches it and holds otherwise, and its registers sit
behind the stage's clock gate. A frame is 1,024 advances. Output position ``p``
of a frame appears ``PIPE_CYCLES`` cycles after the input at position
``p + 1023`` of the frame has been accepted, where flush samples and the next
frame's samples count as the later positions. ``PIPE_CYCLES`` is a constant of
at most 48. The pipeline has no backpressure.

When no frame is ready and the pipeline still holds a frame whose output is not
complete, the sequencer feeds flush samples (valid zeros with no memory read)
until the output is complete or a new frame starts. Otherwise no valid enters
and the stages' clock gates stay closed. Neither reads nor flush samples are
issued while the grid-write queue is backed up (see `Memories`_).

Frame marker and descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame-start marker and the frame's descriptor enter with the first sample of
each frame. Each stage and each twiddle multiplier restarts its advance count
and takes the direction of the new frame when the marker reaches it. Frames can
therefore follow each other after any number of flush samples, and the last
outputs of a forward frame are still multiplied by forward twiddles while the
inverse frame behind it enters (the review table, DR2). The descriptor leaves
with output position 0 and is held for the frame's 1,024 outputs.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [0]
     - direction, 1 for inverse
   * - [2:1]
     - antenna
   * - [3]
     - context slot of the symbol
   * - [4]
     - destination, 1 for the reorder memory (inverse), 0 for the grid (forward)
   * - [5]
     - reorder half
   * - [7:6]
     - zero

Timing structure
~~~~~~~~~~~~~~~~

Paths are pipelined for about 700 ps of logic at the slow corner, which
leaves the clock uncertainty and the register overhead of the 888.8 ps period.
This is roughly 12 to 16 simple gates, one 16-bit add with saturation, or a
4:1 multiplexer after a compare. A 16 by 16 multiplication takes about three
stages (Booth partial products, compression, final add with rounding and
saturation). The stages with delays 1 and 2 close the add, saturation and
select in one cycle through their own feedback, so their control is
registered locally.

No pipeline register drives more than 32 loads. A stage's 16-bit I and Q select
alone has 64 loads, so mode and count bits are replicated within each stage,
the multipliers Booth-recode the data operand rather than the twiddle, and the
twiddle registers are cloned.

Resource-element owners
-----------------------

Grid and owner flags
~~~~~~~~~~~~~~~~~~~~

The carrier has 50 PRBs of 12 REs, 600 REs in all. RE ``r`` (0 to 599) lies at
``f = r - 300`` for ``r`` below 300 and at ``f = r - 299`` from 300 on, so
the REs cover -300 to -1 and +1 to +300, and PRB ``r / 12`` never straddles DC.
The bin at DC and the bins with ``|f|`` above 300 are guard and hold no RE.

Each grid word (addresses 1024 to 2047) holds the sample in bits [31:0] and
seven owner flags in bits [38:32]. Bit 38 (reserved) is set where the RE is in
the control region or carries a CRS, and LTE then owns the RE whatever the map
says. Bits [37:32] hold the PRB index of 0 to 49, or 63 for guard and DC. The
time-sample words (addresses 0 to 1023) hold zero in bits [38:32]. The
architecture plan gives the grid word seven flag bits, and this layout fixes
them.

The flags are computed when the forward output is written, from the offset
``j`` and the symbol's context.

Owner rules
~~~~~~~~~~~

The rules use the symbol number ``l`` (0 to 13) and the subframe (0 to 9) of
the symbol's context, the slot ``ns = 2 subframe + (l >= 7)``, ``l7 = l mod 7``
and ``vshift = cell_id mod 6``.

* Control region: the RE is in the control region when ``l`` is below
  CONTROL_SYMBOLS (0 to 3, reset value 1).
* CRS: an RE ``r`` carries a CRS when ``r mod 6`` equals ``(v + vshift) mod 6``
  for one of the values ``v`` present in the symbol.

  - One port (CRS_PORTS 0): ``v`` = 0 at ``l7`` = 0, ``v`` = 3 at ``l7`` = 4.
  - Two ports (CRS_PORTS 1): ``v`` = 0 and 3 at ``l7`` = 0 and at ``l7`` = 4.
  - Four ports (CRS_PORTS 2 or 3): as two ports, and at ``l7`` = 1 the values
    ``3 (ns mod 2)`` and ``3 + 3 (ns mod 2)``.

* MBSFN: a subframe whose bit is set in MBSFN_SUBFRAMES carries CRS only in
  its control region.
* Reserved: ``control or (crs and not (mbsfn and not control))``.
* NR owns the RE when it is not reserved, its PRB index is not 63, and the
  symbol's map has the PRB's bit set.

The block applies MBSFN_SUBFRAMES as written and does not check which subframes
the LTE standard allows for MBSFN.

Merge
~~~~~

The inverse input at offset ``j`` is the NR RE where NR owns the RE and the LTE
grid value otherwise. Guard and DC therefore pass the LTE grid value. The NR RE
is zero wherever no section covers the RE, and at guard and DC.

Collisions
~~~~~~~~~~

The collision counter of the antenna counts one for each RE where

* NR owns the RE and ``mag`` of the LTE grid value is above COLLISION_THRESHOLD,
  or
* LTE owns the RE, its PRB index is not 63, and the NR RE is nonzero.

``mag(v)`` is ``max(|I|, |Q|)`` as a 17-bit value, so ``mag`` of -32768 is
32768. Guard and DC never count.

The requirements count a nonzero loser. For an NR loser the NR value is exactly
zero where the packet buffer sends nothing, and the rule is taken literally. An
LTE loser is a bin after the forward transform, and a bin where LTE sent nothing
still holds a few LSB of rounding noise and bias (see `Rounding bias after the
forward transform`_). Nonzero is therefore read as a magnitude above a
programmable threshold. The reset value of 0 keeps the literal reading, under
which almost every NR-owned RE counts. Software raises the threshold above the
rounding noise to count only real LTE signal (the review table, DR4).

NR block floating point
-----------------------

Each NR RE component is a 9-bit signed mantissa ``m``. Each PRB has a 4-bit
unsigned exponent ``e``, and NR_SHIFT of the symbol's context gives ``sh`` (0
to 15). The expanded value is

* ``sat16(m * 2^(e - sh))`` for ``e`` at or above ``sh``
* ``rhu(m, sh - e)`` for ``e`` below ``sh``

The architecture plan names split-7.2 sections in O-RAN block floating point.
This specification fixes their framing on the 64-bit stream (the interface
specification, section NR messages), in which the packet buffer delivers them.

Symbol schedule
---------------

Ingress and t0
~~~~~~~~~~~~~~

After a core reset, and once the configuration has arrived, ingress waits for
a strobe with ``sym_frame``. The symbol number and subframe advance at each
strobe and are set to 0 by a strobe with ``sym_frame``. On each antenna the
first CP samples after a strobe are dropped (CP is 80 for symbols 0 and 7 and
72 for the others), the next 1,024 are written to addresses 0 to 1023, and
later ones are ignored.

Time t0 is the cycle in which the last antenna's 1,024th useful sample is
accepted. The symbol is then scheduled, and SYMBOLS counts one. A symbol whose
samples are not complete on all antennas at the next strobe is lost without
a transform, and the strobe counts one in STROBE_ERRORS (see the interface
specification, section LTE ingress).

Context
~~~~~~~

At each strobe the committed configuration and the symbol and subframe numbers
are copied into one of two context slots, used in turn. All later decisions
for the symbol use its slot: CP length, owner flags, NR shift, collision
threshold and the sequence number awaited from NR. A symbol's inverse frames run
past the next strobe, which is why the copy is needed (the review table, DR3).
Two slots are enough, because the inverse frames of a symbol have all been fed
before the forward frames of the next symbol start (drop rule below), and the
strobe after that comes later still.

Frames
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Frames
     - Start
     - Source and destination
   * - F0 to F\ :sub:`A-1`
     - back to back from t0 + ``s``, never waiting
     - time samples of each antenna to its grid
   * - I0
     - right after the last forward frame
     - grid of antenna 0, merged with NR, to reorder half 0
   * - I1 to I\ :sub:`A-1`
     - when the egress of the previous antenna has started and the frame's own
       reorder half has been completely sent
     - grid of the antenna, merged with NR, to reorder half ``a mod 2``
   * - flush
     - when no frame is ready and an output is incomplete
     - zeros, no memory read, no destination

``A`` is ``ANTENNAS`` and ``s`` is at most 8. I0 also waits until half 0 has
been completely sent, which it has when egress keeps up.

Budgets
~~~~~~~

``R`` is the number of register stages from a memory read to the memory write
of the same sample, wrappers, merge and ``PIPE_CYCLES`` included. Output
position ``p`` of a frame is written ``R`` cycles after the read of its input
position ``p + 1023``. The budgets below are for four antennas.

1. **Grid write-back against the next ingress.** F3 starts at t0 + ``s`` + 3,072
   and reads its last sample at t0 + ``s`` + 4,095. Its last output leaves
   1,023 advances later, so the last grid write lands at
   t0 + ``s`` + 5,118 + ``R``. The next symbol's first useful sample can arrive
   at t0 + 5,200 and may go to any antenna memory, and ingress has no
   backpressure. With sections on time and egress not held, the write lands
   first when ``s + R`` is at most 81. The design sets ``s`` at most 8 and
   ``R`` at most 64. The latency bound alone would allow about 250.
   When I0 waits for NR REs, F3's last results leave only as I0's samples
   push them, so the write-back can run past t0 + 5,200. Grid writes then wait
   in the grid-write queue behind ingress (see `Memories`_), and none is lost.
   When I0 waits for its reorder half, flush samples push F3 out instead.

2. **Latency.** I0 reads antenna 0 from t0 + ``s`` + 4,096 to
   t0 + ``s`` + 5,119, which ends before any new ingress can arrive, so I0
   never waits for the port. Its last reorder write lands at
   t0 + ``s`` + 6,142 + ``R``, and egress starts after it, a few cycles later
   for the reorder read. With ``s + R`` near 72 the first output leaves at
   about t0 + 6,220 (estimate). All terms are fixed when sections are on time
   and egress is not held, so the latency is constant. The requirements bound
   it at 1,024 x (``A`` + 2) + 256 = 6,400 cycles, which leaves about 180
   cycles. The measured figure is printed by bench run workload.

3. **Throughput.** The reorder memory has one port, and each antenna-symbol
   uses it for 1,024 writes and 1,024 reads. I\ :sub:`a` starts when the egress
   of antenna ``a - 1`` starts. Its 1,024 inputs take 1,024 cycles, its last
   output is written 1,023 + ``R`` cycles later, and its egress follows. The
   egress of consecutive antennas therefore starts about 2,048 + ``R`` cycles
   apart, about 2,110 at ``R`` = 64 (estimate). When the next symbol's samples
   arrive during a read, ingress takes the antenna memory's port in one cycle
   out of four, which adds up to 1,024 / 3 = 341 cycles, still below the bound
   of 3,200 cycles per antenna-symbol. The measured figure is printed by bench
   run workload.

4. **End of the last inverse.** I3's last input is read at about
   t0 + ``s`` + 4,096 + 3 x (2,047 + ``R``) + 1,023 plus the read bubbles,
   that is t0 + ``s`` + 11,260 + 3\ ``R`` plus the bubbles. With strobes 13,000
   cycles apart and each symbol's samples sent at one per cycle from its strobe,
   the next symbol's useful samples arrive during I2 and I3 and cost about 500
   bubbles, so I3 ends near t0 + 11,960 (estimate). A symbol with CP 80
   followed by one with CP 72 brings the next t0 4 x 8 = 32 cycles closer, at
   13,000 - 32 = 12,968 cycles. About 1,000 cycles remain before the next
   forward frames.

5. **Closer symbols.** The stream contract alone allows the next t0 only
   5,200 + 4,095 = 9,295 cycles after t0, when one symbol is sent slowly and the
   next at full rate. The present schedule does not fit that, so the block
   stays correct and counts a loss instead (drop rule below). At the planned
   ``s`` and ``R``, I1 still starts and I2 and I3 are dropped (INVERSE_DROPS
   counts two). Bench run compressed shows this case. The requirements allow
   no loss here, so the case is open (see `Open cases`_).

Drop rule
~~~~~~~~~

The forward frames of a symbol never wait. ``E`` is the earliest cycle at
which the next symbol's forward frames can start. From a symbol's t0 on, with
``U`` the number of useful samples of the next symbol accepted so far, the
next t0 cannot come before

* max(``now``, t0 + 5,199) + 1024 ``A`` while ``U`` is 0, and
* ``now`` + 1024 ``A`` - ``U`` once ``U`` is above 0,

because ingress takes at most one sample per cycle and the stream contract
leaves at least 5,200 cycles before the next symbol's first useful sample.
``E`` is that bound plus ``s``. It is evaluated in every cycle and never
decreases. The sequencer keeps ``E`` less the present cycle in a counter that
is loaded with 1024 ``A`` at t0 and at each strobe and falls by one for each
useful sample written. While ``U`` is 0 that value lies below the bound and
above every margin below, so the outcome is the same. An inverse frame can start at cycle ``T`` only if

``T + 1024 + floor(1024 / (A - 1)) + 64 <= E``

The middle term covers one port cycle in ``A`` taken by ingress on the
antenna memory, and 64 covers the read and merge registers ahead of the
pipeline. A frame that may not start is dropped. INVERSE_DROPS counts one, its
antenna-symbol is never sent, and its NR sections are discarded. The later
antennas of the same symbol are dropped too, each counted. An inverse frame
that is still waiting for its reorder half when the next symbol's forward
frames start is dropped at that point at the latest. The rule also ends
the case of a long egress stall, in which the next inverse cannot start until
its reorder half has been sent (the review table, DR5 and DR6).

At the gateway's sample rate (15.36 Msample/s for each antenna, about one
useful sample in 18 cycles) the bound moves on with every cycle that brings no
sample, and no frame is dropped. Only a symbol sent at full rate from
t0 + 5,200 on brings ``E`` down to t0 + 9,295 + ``s``, the case of budget 5.
An earlier form of the rule fixed ``E`` at the next symbol's first useful
sample plus 4,095 + ``s``, which dropped I2 and I3 of every symbol at the
gateway's rate (the review table, DR17).

NR deadline
~~~~~~~~~~~

An inverse frame waits for NR REs that have not arrived, with no advance. While
a frame is being fed, with ``remaining`` the number of its positions not yet
fed, the frame stops waiting when

``now + remaining + floor(remaining / (A - 1)) + 64 >= E``

From then on the remaining NR REs of the frame are taken as 0 and NR_LATE
counts one for the frame. The frame therefore always ends before the next
forward frames.

Stream contract
~~~~~~~~~~~~~~~

This specification requires the deframer to send the antennas round-robin, one
sample of each antenna per turn in ascending antenna order, at most one sample
per cycle. It must leave at least 5,200 cycles between one symbol's last useful
sample and the next symbol's first useful sample, and start symbols at least
13,000 cycles apart. The requirements give the two spacings, and round-robin
is this specification's addition. It limits the port cycles that ingress takes
from an inverse read to one in ``A``, which the drop rule and the NR deadline
count on. A burst of samples for one antenna would stall that antenna's inverse
for as long as the burst lasts. Under the stream contract the grid-write queue
never overflows, so no grid write is lost, and every inverse that starts ends
before the next forward frames.

Open cases
~~~~~~~~~~

Two cases of the requirements are not met by the present schedule. Both are
listed as open items of the project, and neither is covered by a passing test.

**A symbol at full rate after a slow one (budget 5).** The next t0 can come
9,295 cycles after t0, and the present schedule then drops I2 and I3. Sending
every antenna without loss and with constant latency would need all four
inverse frames fed by t0 + 9,295 + ``s``. The frames themselves take 8,192
advances from t0 + ``s``, and the inverse reads of antennas 1 to 3 lose about
one cycle in four to the next symbol's ingress, about 680 cycles in all, which
still fits. Two limits of the present memories stand in the way:

* The reorder memory takes a write and a read for every output sample, so
  egress of consecutive antennas starts at least 2,048 cycles apart. Inverse
  outputs must therefore alternate between the reorder memory and grid halves
  that their inverse frame has already read, with a write queue behind
  ingress, so that inverse frames can follow each other directly.
* I0's outputs leave the pipeline only as I1's samples push them. I1 reads an
  antenna memory that the next symbol's ingress also writes, so with the next
  symbol at full rate I0's last output is written about 320 cycles later than
  with a flush, and the first output comes about t0 + 6,510, beyond the
  latency bound of 6,400 and no longer constant. Flushing after I0 instead
  costs 1,023 advances, and the frames then need about 9,900 cycles against
  9,295. The frame after I0 must therefore read a memory that ingress does
  not write.

A schedule that meets both needs the roles of the five 2048-word memories to
change from symbol to symbol (for example, one antenna's grid kept in the
reorder memory), which is a change of the architecture plan and gets its own
review before any RTL.

**Five antennas.** The requirements accept 3 to 5 antennas, and ``ANTENNAS``
of 5 is refused at elaboration. A fifth antenna needs a fifth antenna memory
(ten macros) and the grid-write queue of the present design for F4's
write-back, which meets the next ingress at full rate. At normal spacing the
ten frames fit. With the next symbol at full rate from t0 + 5,200, its t0 can
come 5,200 + 5,119 = 10,319 cycles after t0, while the ten frames need 10,240
advances and the inverse reads lose about 1,200 further cycles to ingress on
the one-port antenna memories. So five antennas need the same change of
memory roles, with the latency budgeted against 1,024 x 7 + 256 = 7,424
cycles.

Test plan entries for both cases are in `Verification`_.

Memories
--------

Each macro sits behind a wrapper that drives each macro input from a
flip-flop and registers each output before any logic. The macro clock comes
from a clock gate enabled by the registered access enable. The fakeram Liberty
charges 1.345 pJ on every clock edge, about 3 mW a macro if clocked every
cycle, twice what the requirements assume, so the clock runs only on accesses
(the review table, DR15).

.. list-table::
   :header-rows: 1
   :widths: 14 16 28 22 20

   * - Instance
     - Macro
     - Content
     - Accesses per symbol
     - Arbitration
   * - ``u_ant0`` to ``u_ant3``
     - fakeram7_2048x39, one port
     - addresses 0 to 1023 the antenna's time samples, 1024 to 2047 its grid
       with owner flags
     - 1,024 ingress writes, 1,024 forward reads, 1,024 grid writes, 1,024
       inverse reads
     - an ingress write wins, then the oldest queued grid write, then a read,
       which waits
   * - ``u_reorder``
     - fakeram7_2048x39, one port
     - two halves used in turn, each one antenna's time-domain output
     - per antenna-symbol 1,024 writes at ``1024 h + bitrev10(p)`` and 1,024
       reads in natural order
     - a write wins, an egress read waits
   * - ``u_dl512``
     - fakeram7_64x256, one port
     - stage 1 delay line, eight samples a word
     - one read and one write every eight advances, 1,024 each for eight frames
     - fixed by the advance count
   * - ``u_dl256``
     - fakeregfile_128x64, 1R1W
     - stage 2 delay line, two samples a word
     - one read and one write every two advances, 4,096 each
     - separate ports
   * - ``u_dl128``
     - fakeregfile_64x64, 1R1W
     - stage 3 delay line, two samples a word
     - one read and one write every two advances, 4,096 each
     - separate ports
   * - ``u_dl64``
     - fakeregfile_64x64, 1R1W
     - stage 4 delay line, one sample a word
     - one read and one write every advance, 8,192 each
     - separate ports

The delay-line counts are for the eight frames of a symbol and grow with the
flush advances. Under the stream contract the accesses that meet are the
inverse reads of antennas 1 to 3 and the next symbol's ingress writes, F3's
grid writes and the next ingress when I0 has waited for NR REs, and the
reorder writes and egress reads after egress backpressure.

Grid writes pass through a queue of 24 entries in front of the antenna
memories. A grid write goes to its memory in a cycle in which no ingress write
is on that memory, oldest first, and otherwise waits in the queue. Once the
queue holds 8 entries, no new memory read and no flush sample is issued. At
most 44 samples are then on their way to the queue: up to 8 outstanding reads,
3 merge stages, the 27 cycles of ``PIPE_CYCLES`` and 6 output stages. Under
the stream contract only the last forward frame's write-back can meet ingress,
so the queued writes are for one memory, which takes at most one ingress write
in ``A`` cycles. The queue then grows by at most floor((44 + ``A`` - 1) /
``A``) more entries, 11 with four antennas and 15 with three, to a peak of 19
or 23, and never overflows. A grid write that finds it full, which only a
breach of the contract can cause, is lost and counted in GRID_WRITES_LOST.
Each added cycle of pipeline latency needs one more entry. The outcomes seen at
the ports are listed in the interface specification, section Concurrent
requests.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 1,125 MHz (888.8 ps)
     - everything but the register bus, timed at SS, 0.63 V, 100 C with 27 ps
       setup and 8 ps hold uncertainty, hold also at FF
   * - ``fab_clk``
     - 400 MHz (2.5 ns)
     - AHB-Lite slave and register storage, asynchronous to ``core_clk``, 75 ps
       setup and 8 ps hold uncertainty

Three crossings join the domains. The committed set goes to the core by a
four-phase request and acknowledge handshake whose held data register has no
reset. Each counter read takes a snapshot by a four-phase handshake. The status
bits CORE_RESET and CONFIG_LOADED pass through two-flop synchronizers. There
is no other path between the domains.

Each register group with an enable sits behind a clock gate
(ICGx2_ASAP7_75t_L through the ``clock_gate`` wrapper), so that at least 90%
of the flip-flops are gated. The enable comes straight from a flip-flop or a
short logic cone, since the gate latches it while the clock is low. With
capture running and the pipeline idle, the standard cells must draw at most 15%
of their burst power. The instances are idle about 85% of each symbol, and the
gateway's power budget is set on the average.

Resets
------

``core_rst_n`` may change at any time, with no relation to ``core_clk``. It
feeds a chain of three plain registers on ``core_clk``, none with an
asynchronous clear. The first two form a two-flop synchronizer, and the third
delays the core reset by one more cycle. The third register's output,
``core_reset_n``, is the synchronous active-low reset of the core flip-flops
that need one. Datapath registers (delay lines and pipeline data) have no
reset. ``ahb_hresetn`` is synchronous to ``fab_clk`` and is used directly as
the synchronous reset of the fab flip-flops. No ASAP7 scan flip-flop has an
asynchronous reset, which is why both domains use synchronous resets.

``nr_ready`` and ``eg_valid`` are ANDed with a port enable, which is high while
the second and third registers are both high. The ports therefore close one
cycle before ``core_reset_n`` falls and open in the cycle in which it rises.
No port accepts a transfer while the logic behind it is in reset, and both
ports change only just after ``core_clk`` edges, as every other core output
does, so they are held to their output budgets by static timing. Egress sees
``eg_ready`` only while its port is open, so no sample counts as sent after the
port has closed.

In the table, edge 1 is the first rising edge of ``core_clk`` that samples the
new level of ``core_rst_n``. A change inside the first register's setup and
hold window may be taken at that edge or the next, so edge 1 is the first or
the second rising edge after the change.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Signal
     - After ``core_rst_n`` falls
     - After ``core_rst_n`` rises
   * - ``nr_ready``, ``eg_valid``
     - low just after edge 2
     - enabled just after edge 3
   * - ``core_reset_n``
     - low just after edge 3
     - high just after edge 3
   * - core flip-flops
     - take their reset values at edge 4
     - leave their reset values from edge 4 on

The architecture plan has the assertion of ``core_rst_n`` act at once. This
specification synchronizes the assertion as well as the release, because an
assertion between edges would change ``nr_ready`` and ``eg_valid`` inside the
neighbours' setup window (the review table, DR20). The core therefore needs ``core_clk`` running to
enter reset, and its flip-flops are reset at the fourth or fifth rising edge
after ``core_rst_n`` falls. The shortest reset pulse is given in the interface
specification, section Core reset. With ``test_mode`` at 1, ``core_reset_n``
is ``core_rst_n`` itself, through a fixed inverter and AO22 select, and the
port enable still comes from the registers.

A reset of one domain leaves the other running.

* **Core reset alone.** All core units return to idle. The symbols in flight
  are lost without being counted, and the core counters return to 0. Egress
  resumes at the start of a new antenna-symbol with ``eg_first``. After the
  reset the core requests the committed set from the fab side, and until it has
  arrived it ignores LTE samples and holds ``nr_ready`` low. Ingress then waits
  for a strobe with ``sym_frame`` before it counts symbols.
* **Bus reset alone.** The register storage and the fab side's committed set
  return to their reset values and STATUS.BUS_RESET is set. The core keeps
  running on its last committed set. A snapshot read in flight is abandoned.
  The slave takes an access in the first cycle after ``ahb_hresetn`` rises,
  because that reset has no synchronizer.

The fab side answers a core request with its committed set. After a bus reset
and before the next commit that is the reset values, which also gives the core
a defined set when both domains leave reset together. The architecture plan
leaves the answer open, and this specification fixes it. An access to a core
register while the core is in reset, or one waiting for its snapshot when the
core enters reset, gets an ERROR response. The full behaviour at the bus is in
the interface specification, section Concurrent requests.

Scan
----

All flip-flops except those of the reset synchronizer and the two-flop
synchronizers are scan flip-flops, so that no chain ends on a synchronizer.
The flip-flops are swapped for scan flip-flops after the floorplan and stitched
by location after a first global placement. Each chain holds the flip-flops of
one clock domain. The block has eight chains. Chain 7 (``scan_in[7]`` to
``scan_out[7]``) holds the ``fab_clk`` flip-flops, and chains 0 to 6 hold the
``core_clk`` flip-flops, balanced in length. The macros are not on the chains.
Their pins are held by the wrapper registers, which are. Each ``scan_out`` is
the last flip-flop of its chain ANDed with ``scan_en``, so it reads 0 in
functional mode, as the RTL ties it.

``scan_en`` drives the test enable of all clock gates, so the gated clocks
run during shift. ``test_mode`` selects ``core_rst_n`` itself in place of the
synchronizer output, which makes the core reset controllable from the pin. The
shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
100 MHz.

Floorplan and clocking
----------------------

Planned size
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Function
     - Cells (estimate)
   * - ``lte_ingress``
     - tag decode, sample counts, cyclic-prefix strip, write requests
     - 1,000
   * - ``nr_ingest``
     - map capture, section parse, expansion, RE stream
     - 4,000
   * - ``re_owner``
     - owner flags, merge, collision detection
     - 2,500
   * - ``grid_bank``
     - antenna memory wrappers and port arbitration
     - 2,500
   * - ``sequencer``
     - schedule, context, descriptors, flush, drop rule
     - 1,500
   * - ``fft_pipe``
     - ten stages, four twiddle multipliers, twiddle tables, delay lines
     - 35,000
   * - ``reorder``
     - reorder memory wrapper and egress
     - 1,500
   * - ``regs``
     - AHB-Lite slave, storage, crossings, core counters
     - 3,500
   * - wrappers
     - SRAM wrappers, clock gates, synchronizers
     - 2,000
   * - added by the flow
     - hold buffers at macro inputs (about 3,600) and on shift paths (about
       2,000)
     - 5,600

The total is about 57,000 cells, of which about 51,000 come from synthesis.
These are estimates, and the outline is corrected from the first synthesis,
with the tap cells counted in the utilization (the review table, DR16). The
pipeline dominates, so ``ANTENNAS`` moves the count by a few hundred cells a
step.

The first synthesis came out well under this plan (run record synth-01):
35,606 cells at ``ANTENNAS`` = 4 and 35,111 at 3, because the transform needs
about 22,000 cells rather than 35,000. The block is built at 4, the value
nearer 50,000 placed cells. The planned size is therefore corrected to about
37,000 cells from synthesis and about 45,000 placed cells once the clock trees,
hold buffers and repair are in. The grid-write queue (24 entries of 51 bits)
later added about 3,800 cells. At the present RTL synthesis gives 40,380
cells and the routed block holds 49,599 (run record signoff-09). The outline is
sized from the synthesized netlist, so the core is smaller than the estimate
in the outline table below: 201.744 by 242.190 um (48,860.4 um\ :sup:`2`), in
a die of 206.064 by 246.510 um (run record signoff-09).

The macro inputs need hold buffers because the fakeram views are typical-only
with a 50 ps input hold at every corner. At FF each of about 730 macro inputs
needs three to five buffers, 2,200 to 3,600 cells (the review table, DR11).
Figures that rest on the fakeram Liberty are estimates and are timed with a
10% derate.

Outline
~~~~~~~

The floorplan script sizes the outline from the synthesized netlist for 53%
utilization at the start (cells, taps and macros over the core), with the core
1.2 times as tall as it is wide and a margin of 2.16 um to the die edge. The
figures below are those of the netlist of run record route-08.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Item
     - Size
     - Derivation
   * - five fakeram7_2048x39
     - 16,935 um\ :sup:`2`
     - 5 x 20.33 x 166.6 um
   * - fakeram7_64x256
     - 1,556 um\ :sup:`2`
     - 33.25 x 46.8 um
   * - fakeregfile_128x64
     - 281 um\ :sup:`2`
     - 8.36 x 33.6 um
   * - two fakeregfile_64x64
     - 468 um\ :sup:`2`
     - 2 x 8.36 x 28.0 um
   * - macros
     - 19,240 um\ :sup:`2`
     -
   * - standard cells of the netlist
     - 5,968 um\ :sup:`2`
     - before the scan swap
   * - tap cells
     - 246 um\ :sup:`2`
     - counted from a first pass at the size without them
   * - core at 53% utilization
     - 48,026 um\ :sup:`2`
     - (19,240 + 5,968 + 246) / 0.53
   * - core, 1.2 tall to 1 wide
     - 200.070 x 240.030 um
     - width sqrt(48,026 / 1.2) on the 0.054 um site grid, height on the
       0.27 um row grid
   * - die
     - 204.390 x 244.350 um (49,943 um\ :sup:`2`)
     - core plus 2 x 2.16 um, against the limit of 52,000 um\ :sup:`2`

The 2048x39 macros are 166.6 um tall and stand upright in the 240 um core,
which is why the outline is taller than wide. They leave a strip 73.4 um deep
above them. Scan flip-flops, the clock trees, hold buffers and repair bring the
standard cells to 7,686 um\ :sup:`2` once routed, about 27% of the core outside
the macros (28,783 um\ :sup:`2`), which leaves room for the hold-buffer bands.

Macro placement
~~~~~~~~~~~~~~~

The floorplan follows the data flow from west to east. LTE ingress writes the
sample memories from the west-edge ports, and the forward frames read them at
the pipeline input. The pipeline's output writes the grid memories, the inverse
frames read them at the pipeline input with the NR merge from the west, and
egress reads them at the east edge. The sample memories therefore stand beside
the ingress strip and the grid memories between the pipeline input and egress,
with the pipeline input in the channel between the two groups. All five 2048x39
macros stand upright and flush with the south core edge (y from 2.16 to
168.76 um). Their pins are on one long edge, on M4, the west edge at R0 and
the east edge at MY, and each pin edge faces a channel.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Column, west to east
     - x (um)
     - Contents
   * - ingress strip
     - 2.16 to 20.16
     - LTE writer and NR ingest under the west-edge ports
   * - ``u_sample0``
     - 20.16 to 40.49
     - MY, pins east
   * - shared pin channel
     - 40.49 to 60.49
     - wrapper and hold band of both sample memories
   * - ``u_sample1``
     - 60.49 to 80.82
     - R0, pins west
   * - pipeline input channel
     - 80.82 to 105.24
     - feed queue of the pipeline input, hold band of ``u_grid0``
   * - ``u_grid0``
     - 105.24 to 125.57
     - R0, pins west toward the pipeline input
   * - ``u_grid1``
     - 125.57 to 145.90
     - MY, pins east
   * - shared pin channel
     - 145.90 to 165.90
     - wrapper and hold band of ``u_grid1`` and ``u_grid2``
   * - ``u_grid2``
     - 165.90 to 186.23
     - R0, pins west
   * - egress strip
     - 186.23 to 202.23
     - egress registers and output FIFO under the east-edge ports

The ingress strip is 18 um wide, the egress strip 16 um and each shared pin
channel 20 um. The pipeline input channel takes the rest of the core width,
200.07 - (18 + 5 x 20.33 + 2 x 20 + 16) = 24.42 um, which leaves about 5 um
beside the hold band of ``u_grid0`` for the feed queue.

The strip above the tall macros holds most of the transform and the control
logic, under the north-edge ports. The pipeline starts north of the pipeline
input channel beside ``u_dl512`` and runs along the delay lines, which stand at
the north edge with their pins west, each with a 20 um band in front of it:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Macro (R0)
     - x (um)
     - y (um)
   * - ``u_dl512``
     - 96.26 to 129.51
     - 194.40 to 241.20
   * - ``u_dl256``
     - 149.51 to 157.87
     - 207.60 to 241.20
   * - ``u_dl128``
     - 149.51 to 157.87
     - 177.60 to 205.60
   * - ``u_dl64``
     - 177.87 to 186.23
     - 213.22 to 241.22

The row ends at the egress strip, and ``u_dl128`` stands under ``u_dl256``,
8.8 um above the 2048x39 macros.

The script finds the memories by name and index, so other antenna counts lay
out from the same rules. Sample memories pair from the west and a lone last one
faces the pipeline input channel. The first grid memory faces that channel, the
others pair behind it, and a lone last one faces the egress strip across a band
of its own. At three antennas (``u_sample0`` MY, ``u_sample1`` R0, ``u_grid0``
R0, ``u_grid1`` MY) the core is 188.0 by 225.7 um, too short to stack the two
regfiles, so ``u_dl128`` stands east of ``u_dl256`` in the row. At five
antennas the six memories leave 16.2 um between the groups, less than one pin
band, and the script stops. Only four antennas are laid out.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Reason
   * - west
     - ``lte_*`` (36), ``nr_*`` (68)
     - 104
     - sources on the west, ingress strip beside them
   * - east
     - ``eg_*``
     - 39
     - CPRI framer on the east, end of the data flow
   * - north
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``ahb_hresetn``, ``sym_*``
       (2), ``ahb_*`` (86), ``scan_en``, ``test_mode``, ``scan_in`` (8),
       ``scan_out`` (8)
     - 110
     - the requirements place the bus and strobe there, and the control strip
       lies under it
   * - south
     - none
     - 0
     - the macros are flush with this edge

The west edge carries one pin per 2.4 um and the north edge one per 1.9 um.

Power grid
~~~~~~~~~~

The standard-cell rows are fed by M1 rails, with straps on M5 and M6 and a
mesh on M8 and M9 that carries no signals. Signals use M1 to M7. Each macro
gets its own grid down to its M4 power pins. Static IR drop is at most 3% per
rail, with 1.5 mW assumed for each 2048x39 and 0.6 mW for each other macro,
9.9 mW for the macros in all. The share of that limit between the block and the
chip is given in the integration notes, section IR drop.

Hold-buffer bands
~~~~~~~~~~~~~~~~~

A soft placement blockage along each macro's pin edge keeps a band free for
the hold buffers that repair adds at the macro inputs. It starts 1.27 um from
the macro (the 1 um halo and one row) and reaches 19 um out. In the two shared
channels the bands of both memories overlap and cover the channel, so the
wrapper registers stand at the band's edge or beyond the facing memory, and
their wires reach the pins over the band. ``u_dl512`` has 264 inputs and 256
outputs in 24.5 um of edge. Its wrapper registers (about 150 um\ :sup:`2`) and
five hold buffers per input (about 100 um\ :sup:`2`) fill about 10 um of depth
at full density, so its band is about 20 um deep to stay near half density
(estimate). The 2048x39 macros spread 52 inputs over 166.6 um, and the same
band serves them with room to spare.

Clock trees
~~~~~~~~~~~

There is one tree per clock, from the clock's north-edge port. The macro clock
pins, each behind its clock gate, are balanced on the same tree as the wrapper
registers that drive and capture them. The clock gates sit near the root of
each pipeline stage's subtree, so that a closed gate stops the whole stage's
tree.

Antenna count
-------------

The requirements accept 3 to 5 antenna-carriers. This design accepts
``ANTENNAS`` of 3 and 4 only, and any other value stops elaboration with an
error. The block is built at 4, with the nine macros of the requirements. Five
antennas are an open case (see `Open cases`_, and the review table, DR10 and
DR21).

With three antennas ``u_ant3`` is not built, COLLISIONS3 reads 0, and the
latency bound is 1,024 x 5 + 256 = 5,376 cycles, against about 5,200 expected
(estimate).

Verification
------------

The testbench checks every egress sample against the reference model, and
every counter and register at the end of each run. Its twelve runs, with what
each one shows beyond the steady flow:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Cases
     - Review items
   * - workload
     - six symbols 13,000 cycles apart at full rate, throughput, latency and
       the activity for power
     - DR1, DR2, DR5
   * - config_change
     - commits just before a strobe, every symbol of a subframe
     - DR3
   * - collisions
     - collision counts at several thresholds
     - DR4
   * - compressed
     - the next t0 9,295 cycles after t0 (I2 and I3 dropped), and a symbol
       whose successor starts at t0 + 5,200 and arrives at a slow rate (no
       drop)
     - DR5, DR17
   * - backpressure
     - egress held across a strobe, and held while F3 ends so that I0 waits
       for its reorder half with the next ingress at t0 + 5,200
     - DR2, DR6, DR18
   * - core_reset
     - core reset alone in mid-traffic, asserted between clock edges, a
       counter read as the core enters reset, every port in the first cycle
       after release
     - DR7, DR8, DR20
   * - bus_reset
     - bus reset alone, in a snapshot and in a commit, first access after it
     - DR7, DR8
   * - strobe_errors
     - a lost and a late strobe, renumbering at ``sym_frame``
     - DR9
   * - full_scale
     - full-scale and saturating inputs and NR values
     - DR13, DR14
   * - nr_late
     - late and held sections, format errors, stale messages, antenna 0's NR
       REs 300 cycles late with the next ingress at t0 + 5,200, and a whole
       message held past its symbol and then discarded
     - DR5, DR18, DR19
   * - random
     - random configuration, levels and sections
     -
   * - contract_breach
     - two breaches of the stream contract, each followed by a clean gap
     - DR5

The model check (``make model-check``) measures the numerical accuracy, and
the project's scripts cover scan shift through every chain, the four-state
reset, idle power and the antenna-count elaboration.

The open cases are shown as they stand: bench run compressed counts two
dropped frames, and the antenna-count lint (``make lint-antennas``) shows 5
refused. The testbench holds no run yet that requires them to pass. These are
planned with the schedule that meets them:

* the compressed symbol pair with every antenna-symbol sent and the latency
  equal to the workload's, and
* the workload and compressed runs at ``ANTENNAS`` of 5, with the latency
  bound of 7,424 cycles.

Sign-off
--------

The block is one flat level, so the timing that the sign-off command reports,
on the flat layout with extracted parasitics, is also the block's flat timing.
No separate flat-timing run is needed. The project's own scripts cover the
targets that the command does not measure: the utilization, the SLVT share (at
most 32% of cells), the fanout after placement, the clock-gate share, the idle
power, the floorplan rules and a scan shift simulation through every chain.
