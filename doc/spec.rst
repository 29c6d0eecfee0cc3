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
and 3 and 5 are also accepted (see `Antenna count`_).

LTE ingress receives the antennas' samples round-robin on one 32-bit stream
with an antenna tag. A symbol strobe marks the first sample of each symbol,
cyclic prefix included. The cyclic prefix is dropped, and the 1,024 useful
samples of each antenna are written to one half of a sample memory.

Once the last antenna's last useful sample has been written, the pipeline runs
the forward transform of each antenna in turn and writes each result as a grid
to one half of a grid memory. Each grid word carries owner flags
that record whether the RE is reserved for LTE (control region or cell-specific
reference signal) and which physical resource block (PRB) it belongs to.

For the inverse transforms the grid is read in ascending frequency. NR ingest
supplies the NR REs of the same antenna in the same order, expanded from block
floating point to 16 bits. For each RE the merge takes the NR value where NR
owns the RE and the LTE value elsewhere, and counts a collision where the loser
carries signal. The inverse transform writes the time samples into a grid
half that has already been read, from which egress sends them in natural order
with the antenna tag. The memories and their roles are described in
`Memories`_.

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
which is word ``j`` of the grid's half. Bin ``k`` has the frequency ``k`` for
``k`` below 512 and ``k - 1024`` above, so the offset ``j`` has the frequency
``f = j - 512`` (-512 to 511), and a rising read of the grid is in ascending
frequency. The inverse reads the grid at ``j`` = 0 to 1023 in order, because NR
sections arrive in ascending frequency and NR ingest holds at most two section
headers and six data beats ahead of the merge (the review table, DR1).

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
and the stages' clock gates stay closed. At three antennas neither reads nor
flush samples are issued while the grid-write queue is backed up (see
`Memories`_).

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
   * - [3:1]
     - antenna
   * - [4]
     - context slot of the symbol
   * - [7:5]
     - zero

The memory and half that the frame's outputs are written to follow from the
direction and the antenna by the placement table (see `Memories`_).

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

Each grid word holds the sample in bits [31:0] and seven owner flags in bits
[38:32]. Bit 38 (reserved) is set where the RE is in the control region or
carries a CRS, and LTE then owns the RE whatever the map says. Bits [37:32]
hold the PRB index of 0 to 49, or 63 for guard and DC. Time-sample words
written by ingress hold zero in bits [38:32]. Inverse outputs carry in them
the flags of the last forward lookup, which nothing reads, because egress takes
bits [31:0] and every grid is written again before an inverse frame reads it.
The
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
* LTE owns the RE, its PRB index is not 63, and the expanded NR RE is
  nonzero.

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
72 for the others), the next 1,024 are written to the antenna's half of its
sample memory (see `Memories`_), and later ones are ignored.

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
before the forward frames of the next symbol start (start rule below), and
the strobe after that comes later still.

Frames
~~~~~~

``A`` is ``ANTENNAS``. Feed cycles are counted in slots of 1,024. Slot ``k``
of a symbol holds the feed cycles t0 + ``s`` + 1024 ``k`` to
t0 + ``s`` + 1024 ``k`` + 1023 when no frame waits.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Frames
     - Start
     - Source and destination
   * - F0 to F\ :sub:`A-1`
     - slots 0 to ``A`` - 1, back to back from t0 + ``s``, never waiting
     - time samples of antenna ``a`` to grid ``a``
   * - I0
     - slot ``A``, right after the last forward frame
     - grid 0 merged with NR to output 0
   * - I1
     - right after I0
     - grid 1 merged with NR to output 1
   * - I2 to I\ :sub:`A-1`
     - right after the previous inverse frame, except that at three and four
       antennas exactly ``D`` flush samples are fed between the end of I1 and
       the start of I2
     - grid ``a`` merged with NR to output ``a``
   * - flush
     - when no frame is ready and an output is incomplete
     - zeros, no memory read, no destination

The memory and half of each grid and output are given in `Memories`_. A
frame's outputs are written while the next frame or the flush samples are fed,
``R`` cycles late. Inverse frames never wait for egress. An inverse frame
starts its reads as soon as the frame before it has issued its last read, and
it waits only for NR REs that have not arrived, up to its NR deadline, and at
three antennas for the port of ``u_sample1`` when the next symbol's ingress
takes it (I2). After an inverse frame that no frame follows, flush samples
push its outputs out.

NR ingest turns to the next antenna at the last merge input of the frame
before, and the first RE of the new antenna is ready 7 cycles after it. The
merge input therefore idles for 6 cycles at each boundary between two inverse
frames (the NR restart), except between I1 and I2 at three and four antennas,
where the ``D`` flush samples cover it. The last forward frame and I0 have no
such gap, because NR ingest is set to antenna 0 at t0.

Schedule constants
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Name
     - Value (cycles)
     - Meaning
   * - ``s``
     - 3
     - t0 to the read request of F0's position 0
   * - ``R``
     - 40
     - memory read request to the write request of the same sample: 3 of
       memory read, 1 in the feed's return queue, 3 of merge, the 27 of
       ``PIPE_CYCLES``, 1 for the output position, 4 of owner flags and 1
       write register
   * - ``g``
     - 2
     - write request of an output's last sample to egress's first read of that
       output, with egress idle
   * - ``e``
     - 7
     - write request of an output's last sample to its first ``eg_valid``,
       ``g`` and 5 for the memory read, the egress queue and the port register
   * - NR restart
     - 6
     - merge input idle at a boundary between two inverse frames
   * - ``K``
     - 24
     - tail of a frame beyond its 1,024 reads, in the start rule and the NR
       deadline
   * - ``B``
     - 512 at three antennas, 0 at four and five
     - reads of I2 that wait for ingress on ``u_sample1``
   * - ``D``
     - 126 at three and four antennas, 0 at five
     - flush samples between I1 and I2
   * - ``G``
     - 8
     - boundary allowance of each later frame in the NR deadline, the NR
       restart and 2
   * - wait count
     - 7
     - cycles in all that a frame waits for REs before its NR deadline keeps
       room for the later frames, ``G`` - 1
   * - lead
     - 5,199
     - cycles that the ``E`` counter counts down ahead of the next symbol's
       first useful sample

The derivations of ``K``, ``D`` and the counter's lead follow below. The start limit of
egress is given in the interface specification, section Egress framing.

Budgets
~~~~~~~

1. **Outputs.** Output position ``p`` of a frame is written ``R`` cycles after
   the read of its input position ``p`` + 1023, where flush samples and the
   next frame's inputs count as the later positions. An output is complete
   when its position 1023 has been written.

2. **Latency.** I0 is read from t0 + ``s`` + 1024 ``A`` and I1 follows it
   after the NR restart, so output 0 is complete once I1's position 1022 has
   been read and written, at t0 + ``s`` + 1024 ``A`` + 2046 + ``R`` + 6. Its
   first sample leaves ``e`` cycles later. The latency is therefore

   ``s`` + 1024 ``A`` + 2046 + ``R`` + ``e`` + 6

   where 6 is the NR restart. No term varies with the traffic: the forward
   frames never wait, I0 and I1 read grid memories, which ingress never
   writes, and the ``D`` flush samples come after I1. With sections on time
   and egress not held the latency is the same for every symbol (the review
   table, DR32), and it stays within the bound given in the interface
   specification, section Egress framing.

   .. list-table::
      :header-rows: 1
      :widths: 20 40 40

      * - ``A``
        - Latency (cycles)
        - Measured by
      * - 3
        - 5,174
        - ``make bench-antennas``
      * - 4
        - 6,198
        - bench run workload
      * - 5
        - 7,222
        - ``make bench-antennas``

3. **Throughput.** Egress sends each output as soon as it is complete and the
   one before it has been sent, and at five antennas outputs 1 to 3 also wait
   for the next output (see the interface specification, section Egress
   framing). Consecutive outputs are complete 1,024 cycles apart, plus the NR
   restart where it falls between them and ``D`` once between outputs 1 and
   2. With ``eg_ready`` high the antenna-symbols then start at these intervals
   (estimate from the schedule, the bound is 3,200):

   .. list-table::
      :header-rows: 1
      :widths: 16 21 21 21 21

      * - ``A``
        - Antenna 0 to 1
        - 1 to 2
        - 2 to 3
        - 3 to 4
      * - 3
        - 1,024
        - 1,150
        -
        -
      * - 4
        - 1,024
        - 1,156
        - 1,024
        -
      * - 5
        - 2,060
        - 1,030
        - 1,024
        - 1,024

   At three antennas flush samples follow I2 at once, so the NR restart does
   not add to the interval after output 1. In the compressed case (budget 6)
   I2 at three antennas waits for ingress in one cycle out of three, which
   moves outputs 1 and 2 about 450 and 510 cycles later and stretches the
   interval between antennas 0 and 1 to about 1,470 cycles. The bench prints
   the longest interval of each run (bench run workload at four antennas,
   ``make bench-antennas`` at three and five).

4. **Flush samples before I2.** At three and four antennas output 0 (the low
   half of ``u_grid0``) and output 2 (its high half) share a memory. With the
   ``D`` flush samples, output 2's first write comes ``D`` cycles after output
   0's last egress read when egress keeps up. A write wins the port, so if
   output 0's reads were still running then, its remaining samples would wait
   behind output 2's 1,024 writes, and ``eg_valid`` would stay low for about
   a slot inside antenna-symbol 0 (the review table, DR25 and DR30). A hold of
   ``eg_ready`` of up to ``D`` + 2 cycles in all during output 0 leaves output
   0's last read ahead of output 2's first write. ``D`` is sized for that hold
   tolerance, 128 cycles, so ``D`` = 126. The flush samples push out only I1's
   last outputs, so neither output 0 nor the latency moves. ``D`` delays I2
   and the later frames once, which the margins of budget 6 include. Without
   a hold the NR restart alone would keep the two apart.

5. **Next symbol at normal spacing.** Strobes 13,000 cycles apart with samples
   at one per cycle give a next t0 at least 13,000 - 8 ``A`` cycles later,
   because a symbol with CP 80 may be followed by one with CP 72. The last
   inverse frame's last merge input comes at about t0 + 6,280, t0 + 8,340 and
   t0 + 10,270 at three, four and five antennas (estimate), about 6,690, 4,630
   and 2,690 cycles before that next t0.

6. **Next symbol at full rate after a slow one.** The stream contract alone
   allows the next t0 only 5,199 + 1024 ``A`` cycles after t0 (8,271, 9,295 and
   10,319 at three, four and five antennas), when one symbol is sent slowly
   and the next at full rate from t0 + 5,200. The schedule meets this case
   with no drop, no abandoned output and the latency unchanged (the review
   table, DR22, DR23 and DR29). The last inverse frame starts its reads as
   follows, with this margin under the start rule below (estimates):

   .. list-table::
      :header-rows: 1
      :widths: 16 28 28 28

      * - ``A``
        - Last inverse starts at
        - Next t0
        - Margin of the start rule
      * - 3
        - I2, t0 + 5,127
        - t0 + 8,271
        - 1,458
      * - 4
        - I3, t0 + 7,305
        - t0 + 9,295
        - 940
      * - 5
        - I4, t0 + 9,234
        - t0 + 10,319
        - 36

   The read issue runs up to 8 reads ahead of the merge input, so an NR restart
   costs I1's reads 4 cycles and each later boundary 6. At five antennas that
   is 16 cycles before I4, which leaves 36 of the 52 cycles of margin that the
   start rule would give without them. Late NR REs are cut at their NR
   deadline, which keeps room for the later frames, so they cannot use up this
   margin. The egress of this case clears the next symbol's writes by the
   margins given in the interface specification, section Holding egress.

7. **Write-back against the next ingress.** At four and five antennas the
   forward outputs go to grid memories, which ingress never writes. At three
   antennas grid 2 goes to the high half of ``u_sample1``, whose low half takes
   antenna 2's samples. F2's last grid write is at t0 + ``s`` + ``R`` + 4,094,
   before the next symbol's first useful sample at t0 + 5,200 at the earliest.
   When I0 waits for NR REs, F2's last results leave only as I0's samples push
   them. I0's NR deadline, with the reserve of I1 and I2, ends I0 by about
   t0 + 5,020 (estimate) however its waits are spread, so the write-back still
   ends before t0 + 5,200. Grid writes that meet the next ingress all the same
   (only outside the stream contract) wait in the grid-write queue (see
   `Memories`_).

Earliest next start
~~~~~~~~~~~~~~~~~~~

The forward frames of a symbol never wait. ``E`` is the earliest cycle at
which the next symbol's forward frames can start. From a symbol's t0 on, with
``U`` the number of useful samples of the next symbol written so far,

``E = max(now, t0 + 5,199) + 1024 A - U + s``

because ingress takes at most one sample per cycle and the stream contract
leaves at least 5,200 cycles between t0 and the next symbol's first useful
sample. ``E`` never decreases.

The sequencer keeps ``E`` less the present cycle in a counter. At t0 it is
loaded with 1024 ``A`` + 5,199 and counts down by one per cycle, its lead,
until the next symbol's first useful sample is written. That write sets it to
1024 ``A`` - 1, and each later useful sample takes off one more. If that lead
runs out first, the counter holds 1024 ``A`` and falls by one for each useful
sample written, and a strobe reloads 1024 ``A``, because the next t0 needs only
the useful samples after it. A write reaches the counter 3 cycles after its
sample was at the port, which ``s`` accounts for. This lead is needed because
the NR deadline of I0 keeps room for the later frames, up to 5,187 cycles at
five antennas, which is more than 1024 ``A``.

The NR deadline measures against ``E_d``, which is ``E`` as it stood in the
last cycle in which the earliest counter changed: during its lead, at the next
symbol's strobe, or at a useful write. It is the earliest next start if the
next symbol's samples came at one per cycle from then on. ``E_d`` is at most
``E``, never decreases, and equals ``E`` while the next symbol comes at full
rate. A second counter holds ``E_d`` less the present cycle. In every cycle in
which the earliest counter changes it takes that counter's new value, and
otherwise it counts down by one, stopping at 0. With no LTE sample or strobe
after t0, ``E_d`` stays at t0 + 5,199 + 1024 ``A`` + ``s`` however long the
stream pauses.

Start rule
~~~~~~~~~~

An inverse frame can start at cycle ``T`` only if

``T + 1024 + B + K + s <= E``

and I2 at three and four antennas only if

``T + 1024 + B + K + s + D <= E``

because its samples enter after the ``D`` flush samples, while its reads start
ahead of them. At three antennas I2 reads ``u_sample1``, whose low half the
next symbol's ingress writes in one cycle out of three, and ``B`` covers the
reads that wait for it. At four and five antennas no inverse read meets
ingress. ``K`` covers the frame's tail beyond its 1,024 reads: 5 cycles from
read issue to the merge input, 8 at the boundary to the next frame (the NR
restart and 2 cycles of read credit), 3 merge stages and 8 cycles of
allowance. The term ``s`` keeps a strobe at t0' + 1, which writes the context
slot of the symbol before t0', from changing that slot while the symbol's last
merge still reads it.

The allowance in ``K`` covers the frame's tail, not its start. A frame that
starts with less than about 11 cycles of margin under the rule reaches the
first form of its NR deadline before its first RE, because read issue to merge
and the NR restart take more than ``K`` leaves, and its REs are all taken as
0. Only a breach of the stream contract gives so small a margin (bench run
contract_breach, symbol 7, I3).

A frame that may not start is dropped. INVERSE_DROPS counts one, its
antenna-symbol is never sent, and its NR sections are discarded. The later
antennas of the same symbol are dropped too, each counted. The NR deadline
below ends every frame early enough for the later frames to start, so under
the stream contract the rule binds only when NR REs trickle in (see `NR
deadline`_). Egress backpressure never drops a frame, because inverse frames
do not wait for egress.

At the gateway's sample rate (15.36 Msample/s for each antenna, about one
useful sample in 18 cycles) the bound moves on with every cycle that brings no
sample, and no frame is dropped. Only a symbol sent at full rate from
t0 + 5,200 on brings ``E`` down to t0 + 5,199 + 1024 ``A`` + ``s``, the case
of budget 6. An earlier form of the rule fixed ``E`` at the next symbol's
first useful sample plus 4,095 + ``s``, which dropped I2 and I3 of every symbol
at the gateway's rate (the review table, DR17). Another used 64 in place of
``K``, which dropped I4 at five antennas in the case of budget 6 with sections
on time (the review table, DR29).

NR deadline
~~~~~~~~~~~

An inverse frame waits for NR REs that have not arrived, with no advance.
While frame ``a`` is being fed, with ``remaining`` the number of its positions
not yet fed and ``B_r`` = floor(``remaining`` / (``A`` - 1)) at three antennas
and 0 at four and five, the frame stops waiting when

``now + remaining + B_r + K + s >= E_d``

or, in a cycle in which it waits for REs after it has waited 7 cycles in all
since it started, when

``now + remaining + B_r + K + s + 8 + (A - 1 - a) (1024 + B + G) + D_a >= E_d``

with ``D_a`` = ``D`` for frames 0 and 1 and 0 for the later ones. From then on
the remaining NR REs of the frame are taken as 0, and NR_LATE counts one for
the frame. The frame therefore always ends before the next forward frames, and
a pause of the LTE stream cannot hold it. Without an LTE sample after t0 every
frame of the symbol ends by t0 + 5,199 + 1024 ``A`` + ``s``.

The deadline takes ``E_d`` and the start rule ``E``. Because ``E_d`` is at
most ``E``, the room that the deadline keeps for the later frames is room under
the start rule as well. At the gateway's pace ``E_d`` lies at most one sample
spacing below ``E``, about 18 cycles at four antennas, so the deadline is
nearly that of ``E``, and the start rule still drops no frame (the review
table, DR17). At the 13,000-cycle spacing with symbols at full rate, ``E_d``
holds t0 + 5,199 + 1024 ``A`` + ``s`` until the next symbol's strobe, so a
frame that waits for NR before then has the room of the case of budget 6. At
five antennas that is 8 + 2 ``a`` cycles of waiting for frame ``a`` beyond the
NR restart, which sections discarded ahead of the frame's own can use up.

The second form keeps room for every later frame of the symbol (the review
table, DR28 and DR34). Late REs therefore cost zeros on their own antenna, and
the later antennas still start and run, with their own REs when these are on
time, however the late REs are spread in time. At three antennas output 2 can
still be lost (see below). The second form rests on two counts.

* A frame whose REs are on time (the interface specification, section Flow
  control) waits only for the NR restart, 6 cycles, or not at all (I0, and I2
  behind the ``D`` flush samples). It never reaches 7 waits, so the second form
  never cuts it, even when an early next symbol brings ``E_d`` close to the
  reserve.
* A frame that waits at most 7 cycles in all, or is cut by the second form in
  its eighth waiting cycle or later, goes no more than ``G`` = 8 cycles without
  a merge input beyond its 1,024, which is the allowance that the earlier
  frames reserved for it. The 8 cycles in the second form cover those before
  the cut. Each later frame therefore finds at least its reserve.

At five antennas in the case of budget 6 the room that the second form measures
is 20 cycles when I0's budget is loaded and 16 when I0's first read result
arrives. From then on it shrinks in cycles in which a frame waits for REs, and
in the ``D`` flush samples and I2's ingress bubbles at three antennas, which the
terms ``D_a`` and ``B_r`` give back. With REs on time it grows by 2 at each
boundary between inverse frames. These figures come from a display of the budget
added to a copy of the patched RTL, in the case of bench run compressed.

Release 1.0 counted only waits in a row and applied the second form after 12
of them, so REs that trickled in with every wait shorter than that held a frame
only to the first form, and the later frames of its symbol could be dropped
(the review table, DR34). A first form of the change armed the second form
after 8 waits, so that a frame cut by it went 9 cycles without a merge input,
one more than its allowance (DR37).

At three antennas the reserve keeps the later frames from being dropped, but not
output 2 from its start limit on ``P``. With the next symbol at full rate from
t0 + 5,200, output 2 completes past its start limit, and is abandoned unsent,
once I2 ends later than about ``E`` - 1,030. NR waits of I0 and I1 of about 470
cycles in all cause this, whether or not a deadline is reached (the review
table, DR35). At the 13,000-cycle spacing the same waits lose nothing. A reserve
with a term for output 2 would cut I0 after 8 waits at any spacing, because I0
always runs inside the counter's lead, so the loss is left and stated in the
interface specification, section Flow control.

Because ``E_d`` assumes the next symbol's first useful sample at t0 + 5,200
until its strobe or that sample has come, the deadline can come long before
the next symbol (the interface specification, section Flow control, gives an
example).

Stream contract
~~~~~~~~~~~~~~~

This specification requires the deframer to send the antennas round-robin, one
sample of each antenna per turn in ascending antenna order, at most one sample
per cycle. It must leave at least 5,200 cycles between one symbol's last useful
sample and the next symbol's first useful sample, and start symbols at least
13,000 cycles apart. The requirements give the two spacings, and round-robin
is this specification's addition. At three antennas it limits the port cycles
that ingress takes on ``u_sample1`` to one in three, which the start rule, the
NR deadline and the grid-write queue count on. A burst of samples for antenna 2
would stall I2 for as long as the burst lasts. At four and five antennas no
inverse read or grid write meets ingress.

Under the stream contract, with sections on time and egress held no longer
than the interface specification allows (section Egress framing), every
antenna-symbol is sent, none is dropped or abandoned, the latency is constant,
and no grid write is lost. Late sections cost zeros on their own antenna.
Outside the contract the output is not specified until the next core reset,
but the counters still report what the block saw.

Five-antenna schedule
---------------------

At five antennas the ten frames of a symbol fill slots 0 to 9, output 4 is
written in slot 10, and egress sends outputs 2, 3 and 4 in slots 10 to 12
(see `Placement`_). The last antenna-symbol of a symbol leaves about 13,390
cycles after its t0, and in the case of budget 6 of the schedule the next
symbol's forward frames start while outputs 2 to 4 still wait or are being
sent. Cycle figures below are counted from t0 of the symbol whose frames they
describe.

Egress past the next strobes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the strobe of symbol n + 1 at t0 + 1 and that of n + 2 13,000 cycles
later, at t0 + 13,001, the strobe of n + 2 writes the context slot of symbol
n while output 4 of n is still being sent. Egress reads nothing from the
context. When an output's last sample is written, egress stores a completion
record with the output's antenna, memory, half and context slot number. The
read of an output copies the memory, half and antenna from the record, and the
antenna travels with each sample to the port. The slot number is compared only
with the slot of the symbol whose forward frames started last, which changes
at a forward start and never at a strobe. This tells an output of the present
symbol from one of the symbol before it (the start limit in the interface
specification, section Abandoned outputs). The abandon count and the start
after a drop (below) use only the state of egress itself. Two context slots
are therefore enough at five antennas. The units that read the slot contents
(ingress, the owner flags, the merge and NR ingest) are done with a symbol
before the next symbol's forward frames start.

With ``eg_ready`` held high the last sample of symbol n leaves at these
cycles, with the strobe of n + 1 at t0 + 1 and n + 1 sent at full rate from
t0 + 5,200:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - ``A``
     - Last sample of symbol n (``eg_last``)
     - Against the strobe of n + 2 at t0 + 13,001
   * - 3
     - output 2, t0 + 8,877
     - 4,124 cycles before
   * - 4
     - output 3, t0 + 10,430
     - 2,571 cycles before
   * - 5
     - output 4, t0 + 13,388
     - 387 cycles after, with 380 reads still to go when the block takes the
       strobe

At three and four antennas a hold within the limits of the interface
specification, section Holding egress, can also carry the last output past the
strobe of n + 2 when n + 1 comes late, and the same rule covers it.

Later start after a drop
~~~~~~~~~~~~~~~~~~~~~~~~

Outputs 1, 2 and 3 start once the next output of the symbol is complete, or
at once when the next frame has been dropped (the interface specification,
section Egress framing). Frame a + 1 is dropped at the last merge input of
frame a, about 30 cycles before output a - 1 is complete and about 1,060
cycles before output a. Egress therefore keeps the antenna of the first frame
dropped in the symbol and marks the completion record of output a alone. The
mark is cleared when output a is complete. The later frames of the symbol are
dropped with the first, so one mark covers them. A drop then costs only the
dropped antenna-symbols, and output a is sent if it starts within its start
limit. When I4 is dropped, output 3 (P low, start limit 2,084) is sent in full.
Outputs 1 and 2 stand on Q, whose start limit is 36. A drop of I2 or I3 brings
the next forward start within about 1,050 cycles of the drop, and outputs 1
and 2 are then sent only if they still start within that limit.

NR waits in the compressed case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the case of budget 6 the next t0 comes at t0 + 5,199 + 1024 ``A`` =
t0 + 10,319, and ``E`` = t0 + 10,322. With REs on time frame I\ :sub:`a`
reaches its first merge input at

``M_a = t0 + s + 1024 (A + a) + 4 + 6 a``

because I0's first RE reaches the merge input 4 cycles after its read request
and each boundary between inverse frames adds the NR restart. ``M_0`` is
t0 + 5,127 and ``M_4`` is t0 + 9,247. I4's first read request comes at
``T_4`` = t0 + ``s`` + 1024 (2 ``A`` - 1) + 16 = t0 + 9,235, since the
restarts cost I1's reads 4 cycles and those of I2 and I3 6 each.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Margin
     - Cycles
     - Derivation
   * - I4 under the start rule
     - 36
     - ``E - T_4 - (1024 + K + s)`` = 10,322 - 9,235 - 1,051
   * - I4 under the first form of its NR deadline, at ``M_4``
     - 23
     - ``E - M_4 - (1024 + K + s)`` = 24, cut when it reaches 0
   * - Room of frame ``a`` under the second form, at ``M_a``
     - 8 + 2 ``a``
     - ``E - M_a - (1024 + K + s + 8) - (A - 1 - a)(1024 + G)``

A delay of I4 by ``X`` cycles leaves I4 its own REs up to ``X`` = 23. From 24
its first form cuts it at its first RE and all its NR REs are zero, and from 37
the start rule drops it. Waits for REs beyond the NR restarts never delay I4
that far, because the second form cuts the waiting frame first. Frame ``a`` is
cut in the first cycle in which the waits of I0 to I\ :sub:`a` beyond their NR
restarts exceed 8 + 2 ``a`` cycles in all, once it has waited 8 cycles in all.
The room grows by ``G`` - 6 = 2 at each boundary with REs on time. I0 to I3 can
therefore wait 14 cycles in all beyond their NR restarts, of which at most
8 + 2 ``a`` up to the end of frame ``a``. After 14 cycles of waits I4 starts 22
cycles inside the start rule with a first-form slack of 10. One cycle more cuts
the waiting frame, whose later REs are zero, and leaves I4 21 and 9. With I4's
REs on time, NR waits under the stream contract never cut or drop I4, and late
REs cost zeros on the late antenna, and on the next one only when the late
section is still arriving after its frame's last position.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Waits beyond the NR restart
     - Nothing cut
     - Frame cut by its second form
   * - I0 alone
     - 8
     - 9
   * - I1, I2, I3 alone
     - 10, 12, 14
     - 11, 13, 15
   * - I0 and I3
     - 4 and 10
     - 4 and 11
   * - I4 alone
     - 16
     - 17

Egress hold in the compressed case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the case of budget 6 the outputs of the last three frames reach egress as
follows.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Event
     - Cycle
     - From
   * - I4's last merge input
     - t0 + 10,270
     - ``M_4`` + 1,023
   * - output 2 starts
     - t0 + 10,306
     - output 1's last read at t0 + 10,300, then output 3 complete at
       t0 + 10,305
   * - next forward start F
     - t0 + 10,321
     - ``E`` - 1
   * - output 4 complete
     - t0 + 11,334
     - 1,023 advances after I4's last merge input, 5 idle cycles before F0's
       first merge input, 36 cycles from merge input to write
   * - output 3 starts
     - t0 + 11,335
     - output 2's last read at t0 + 11,330, then output 4 complete
   * - output 4 starts
     - t0 + 12,359
     - output 3's start + 1,024
   * - start limit of output 4
     - t0 + 12,404
     - F + ``L`` - 1, ``L`` = 2,084 on P
   * - output 4's last read
     - t0 + 13,383
     - output 4's start + 1,024
   * - grid 2 of the next symbol on P low
     - t0 + 13,433
     - F + 3 x 1024 + 40

A hold delays the egress reads by 3 cycles less than its length, which the
output queue takes up. The longest hold without loss depends on the output it
falls in and applies wherever in the output the hold starts. From output 1 on
it is 48 cycles in the compressed case and 2,694 at the 13,000-cycle spacing
(next t0 at t0 + 12,960).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Held output
     - Compressed
     - 13,000 spacing
     - Loss one cycle past the limit
   * - 0
     - 1,003
     - 3,736
     - output 0 meets I4's reads of Z low and waits for them, and output 2
       passes its start limit on Q
   * - 1
     - 59
     - 2,700
     - output 2 passes its start limit on Q (F + 35)
   * - 2
     - 53
     - 2,694
     - output 4 passes its start limit on P
   * - 3
     - 48
     - 2,694
     - output 4 passes its start limit on P
   * - 4
     - 52
     - 2,698
     - output 4 waits for grid 2 of the next symbol on P low and is cut by
       grid 3 on P high

These margins rest on the flush rule of `Advance`_. Output 4 is complete 1,023
advances after I4's last merge input, and flush samples supply them in every
cycle from that input to the next forward start (50 cycles here) before F0
supplies the rest. Without flush samples in that gap output 4 is complete at
t0 + 11,384, output 3 starts there, and output 4 passes its start limit with
no hold at all.

Each cycle that a frame of the symbol waits for REs beyond its NR restart
moves output 4's completion, and with it outputs 3 and 4, one cycle later, and
takes up to one cycle off each hold margin. The second form keeps those waits
to 17 cycles in all (the 16 of I4's room and the cycle of the cut), so a hold
of 31 cycles from output 1 on loses nothing even with late sections.

The figures of this section were measured on the derivative's RTL with the
patch of commit 7b6416d, in simulations of each case at its margin and one
cycle past it, with the NR waits made by holding the RE valid low at the merge
input. They are not runs of the testbench.

Memories
--------

Each macro sits behind a wrapper that drives each macro input from a
flip-flop and registers each output before any logic. A read returns its data
3 cycles after the request. The macro clock comes from a clock gate enabled by
the registered access enable. The fakeram Liberty charges 1.345 pJ on every
clock edge, about 3 mW a macro if clocked every cycle, twice what the
requirements assume, so the clock runs only on accesses (the review table,
DR15).

Memory roles
~~~~~~~~~~~~

The requirements list one 2048-word memory per antenna, holding its samples
and its grid, and one reorder memory. This design departs from that list of
roles. It keeps the macro set exactly as listed, ``A`` + 1 fakeram7_2048x39
(five at four antennas) with the same size, port type and power, and gives
them other roles: sample memories, which only ingress writes, and grid
memories, which hold the grids and the inverse outputs. The reason is given in
the architecture plan, section Revision 2, and in the review table, DR27.

With the listed roles no schedule sends every antenna-symbol with a constant
latency within the bound when a slow symbol is followed by one at full rate
(budget 6 of the schedule). The eight frames take 8,192 advances, which fits
before the next t0 at t0 + 9,295, but two limits of those memories stand in
the way.

* The reorder memory takes a write and a read for every output sample, so
  inverse frames start at least 2,048 cycles apart. The previous design
  therefore dropped I2 and I3 in this case.
* The frame after I0 reads an antenna memory that the next symbol's ingress
  writes in one cycle out of four. I0's last output, pushed out by that frame,
  was then written about 320 cycles later, and the first output came at about
  t0 + 6,510, past the bound of 6,400 and no longer constant. Flushing after
  I0 instead costs 1,023 advances, and the frames then need about 9,900 cycles.

Five antennas fail for the same reasons, with the next t0 at t0 + 10,319 and
ten frames of 10,240 advances. With the new roles the forward reads end at
t0 + ``s`` + 1024 ``A`` - 1, before the next ingress at t0 + 5,200 for any
``A`` up to 5. At four and five antennas no inverse read meets ingress, and
each output is written into a grid half that has already been read, so inverse
frames follow each other directly.

Instances
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - Instance
     - Macro
     - ``A``
     - Content
   * - ``u_sample0``
     - fakeram7_2048x39, one port
     - 3, 4, 5
     - low half antenna 0's time samples, high half antenna 1's
   * - ``u_sample1``
     - fakeram7_2048x39, one port
     - 3, 4, 5
     - low half antenna 2's time samples, high half antenna 3's at four and
       five antennas and grid 2 at three
   * - ``u_sample2``
     - fakeram7_2048x39, one port
     - 5
     - low half antenna 4's time samples, high half unused
   * - ``u_grid0`` (P)
     - fakeram7_2048x39, one port
     - 3, 4, 5
     - grids and outputs (table below)
   * - ``u_grid1`` (Q)
     - fakeram7_2048x39, one port
     - 3, 4, 5
     - grids and outputs
   * - ``u_grid2`` (Z)
     - fakeram7_2048x39, one port
     - 4, 5
     - grids and outputs
   * - ``u_dl512``
     - fakeram7_64x256, one port
     - all
     - stage 1 delay line, eight samples a word, one read and one write every
       eight advances, the order fixed by the advance count
   * - ``u_dl256``
     - fakeregfile_128x64, 1R1W
     - all
     - stage 2 delay line, two samples a word, one read and one write every two
       advances on separate ports
   * - ``u_dl128``
     - fakeregfile_64x64, 1R1W
     - all
     - stage 3 delay line, two samples a word, as ``u_dl256``
   * - ``u_dl64``
     - fakeregfile_64x64, 1R1W
     - all
     - stage 4 delay line, one sample a word, one read and one write every
       advance

The bank therefore holds ``A`` + 1 2048-word macros: four, five and six at
three, four and five antennas.

Addresses
~~~~~~~~~

Ingress writes useful sample ``n`` of antenna ``a`` at address 1024 (``a`` mod
2) + ``n`` of sample memory floor(``a`` / 2), that is ``u_sample0`` for
antennas 0 and 1, ``u_sample1`` for 2 and 3 and ``u_sample2`` for 4. Nothing
else writes a sample memory, except grid 2 at three antennas. A grid or an
output occupies one half ``h`` of a memory.

* Grid word ``j`` is written at 1024 ``h`` + ``j``, with ``j`` = ``k`` XOR 512
  for bin ``k``, and read by the inverse frame at rising ``j`` (see `Output
  order, grid order and the odd-sample negation`_).
* Output position ``p`` is written at 1024 ``h`` + bitrev10(``p``), with the
  odd samples negated, so word ``n`` of the half holds time sample ``n``.
* Egress reads the half at 1024 ``h`` + ``n`` for ``n`` = 0 to 1023.

Placement
~~~~~~~~~

Each cell gives the memory and half of grid ``a`` and output ``a``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 9 9 9 9 9 9 9 9 13

   * - ``A``
     - grid 0
     - grid 1
     - grid 2
     - grid 3
     - grid 4
     - out 0
     - out 1
     - out 2
     - out 3
     - out 4
   * - 3
     - P low
     - Q low
     - ``u_sample1`` high
     -
     -
     - P low
     - Q low
     - P high
     -
     -
   * - 4
     - P low
     - Q low
     - Z low
     - Z high
     -
     - P low
     - Q low
     - P high
     - Z high
     -
   * - 5
     - Q low
     - Q high
     - P low
     - P high
     - Z low
     - Z high
     - Q low
     - Q high
     - P low
     - P high

Every output is written into a half that has already been read or was never
used. At three and four antennas outputs 0 and 1 replace grids 0 and 1, output
3 replaces grid 3, and output 2 takes the unused high half of P. At five
antennas output ``a`` replaces grid ``a`` - 1 for ``a`` of 1 to 4, and output 0
takes the unused high half of Z. The slots follow from the schedule, with the
writes of each frame in the slot after its own, ``R`` cycles late, and egress
as it runs with ``eg_ready`` high. The slot table shows that the feed read, the
pipeline write and the egress read fall on different memories in every slot.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 30 22

   * - ``A``
     - Slot
     - Feed read
     - Pipeline write
     - Egress read
   * - 3
     - 0 to 2
     - F0 to F2 (``u_sample0`` low and high, ``u_sample1`` low)
     - grids 0 and 1 in slots 1 and 2 (P low, Q low)
     -
   * - 3
     - 3
     - I0, P low
     - grid 2, ``u_sample1`` high
     -
   * - 3
     - 4
     - I1, Q low
     - output 0, P low
     -
   * - 3
     - 5
     - I2, ``u_sample1`` high
     - output 1, Q low
     - output 0, P low
   * - 3
     - 6 and 7
     - flush in slot 6
     - output 2, P high (slot 6)
     - outputs 1 and 2, Q low then P high
   * - 4
     - 0 to 3
     - F0 to F3 (``u_sample0``, ``u_sample1``)
     - grids 0 to 2 in slots 1 to 3 (P low, Q low, Z low)
     -
   * - 4
     - 4
     - I0, P low
     - grid 3, Z high
     -
   * - 4
     - 5
     - I1, Q low
     - output 0, P low
     -
   * - 4
     - 6
     - I2, Z low
     - output 1, Q low
     - output 0, P low
   * - 4
     - 7
     - I3, Z high
     - output 2, P high
     - output 1, Q low
   * - 4
     - 8 and 9
     - flush in slot 8
     - output 3, Z high (slot 8)
     - outputs 2 and 3, P high then Z high
   * - 5
     - 0 to 4
     - F0 to F4 (``u_sample0`` to ``u_sample2``)
     - grids 0 to 3 in slots 1 to 4 (Q low, Q high, P low, P high)
     -
   * - 5
     - 5
     - I0, Q low
     - grid 4, Z low
     -
   * - 5
     - 6
     - I1, Q high
     - output 0, Z high
     -
   * - 5
     - 7
     - I2, P low
     - output 1, Q low
     - output 0, Z high
   * - 5
     - 8
     - I3, P high
     - output 2, Q high
     - none (output 1 waits)
   * - 5
     - 9
     - I4, Z low
     - output 3, P low
     - output 1, Q low
   * - 5
     - 10 to 12
     - flush in slot 10
     - output 4, P high (slot 10)
     - outputs 2, 3 and 4, Q high, P low, P high

Feed reads are counted from the slot's start, while pipeline writes and
egress reads run ``R`` cycles later, so each slot's writes and egress reads
overlap the first ``R`` cycles of the next slot's feed reads. Those memories
differ as well. At three and four antennas output 0's egress and output 2's
writes would meet on P, which the
``D`` flush samples avoid (budget 4 of the schedule). At five antennas output
1's egress waits in slot 8, because output 2 is being written to the other
half of Q, and so on for outputs 2 and 3 (the egress start rule in the
interface specification, section Egress framing). The slots that set the
latency (I0 and I1 fed, output 0 written) touch no memory that ingress writes.

Port priority
~~~~~~~~~~~~~

Each memory takes one request per cycle, in this order:

1. an ingress write (sample memories only),
2. a pipeline write, of a grid word or an output sample,
3. a feed read, of a forward or an inverse frame, which waits while 1 or 2
   holds the port (``read_grant`` low),
4. an egress read, which waits while any of the above holds the port.

At four and five antennas a pipeline write goes straight to its grid memory,
which nothing else writes, so it is never delayed or lost, and the bank has
no grid-write queue. At three antennas grid 2's writes to ``u_sample1`` pass
through the grid-write queue, because they can meet ingress when I0's NR REs
trickle in (budget 7 of the schedule). Under the stream contract the requests
that meet are I2's reads of ``u_sample1`` and the next symbol's ingress at
three antennas, grid 2's write-back and the next ingress in that NR case, and
egress reads with pipeline writes or feed reads on a grid memory after egress
was held. The outcomes seen at the ports are listed
in the interface specification, section Concurrent requests.

Grid-write queue
~~~~~~~~~~~~~~~~

At three antennas the grid writes to ``u_sample1`` pass through a queue of 24
entries. A grid write goes to the memory in a cycle in which ingress does not
write it, oldest first, and otherwise waits in the queue. Once the queue holds
8 entries, no new memory read and no flush sample is issued. At most ``R`` + 4
samples are then on their way to the queue (up to 8 outstanding reads, the
merge, ``PIPE_CYCLES`` and the output stages), and ``u_sample1`` takes at most
one ingress write in three cycles. The queue therefore peaks at

8 + floor((``R`` + 6) / 3)

entries, 23 at ``R`` = 40, and holds as long as ``R`` is at most 44 (the
review table, DR33). A grid write that finds it full, which only a breach of
the stream contract can cause, is lost and counted in GRID_WRITES_LOST. The
other grid writes at three antennas, and all of them at four and five, bypass
the queue.

Egress reads
~~~~~~~~~~~~

Egress reads a complete output's half in natural order, at most one read per
cycle, into an output queue of 8 entries with read credits, so that
``eg_valid`` and ``eg_data`` follow the valid and ready rule. With ``eg_ready``
high it reads one sample per cycle. Its reads wait for a pipeline write or a
feed read on the same memory. Under the placement above neither meets it
unless egress has been held, and then a write to the other half of the memory
holds the reads for as long as the writes last, up to a slot. A pipeline write
to the half of an output that egress has not finished cuts or abandons that
output, and an output of the previous symbol that cannot end its reads before
the next symbol writes its memory is abandoned unsent (the interface
specification, section Egress framing).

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
   * - ``memory_bank``
     - sample and grid memory wrappers, port arbitration, the grid-write queue
       at three antennas
     - 2,500
   * - ``sequencer``
     - schedule, context, descriptors, flush, drop rule
     - 1,500
   * - ``fft_pipe``
     - ten stages, four twiddle multipliers, twiddle tables, delay lines
     - 35,000
   * - ``egress``
     - completion records, egress reads and the output queue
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
hold buffers and repair are in.

On RTL 6922878 synthesis gives these counts (runs synth-02, synth-02-a3 and
synth-02-a5 in the runs table). Cells include the macros, and the slack is the
synthesis estimate of the layout, before any repair.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 28 24

   * - ``ANTENNAS``
     - Cells
     - Registers
     - Standard-cell area (um\ :sup:`2`)
     - Estimated slack (ps)
   * - 3
     - 41,015
     - 11,605
     - 6,461.0
     - -24
   * - 4
     - 37,775
     - 10,536
     - 5,968.0
     - -25
   * - 5
     - 38,178
     - 10,703
     - 6,048.3
     - -27

The three-antenna build is the largest, mostly because only it keeps the
grid-write queue (24 entries of 51 bits). The four-antenna netlist is the one
laid out. The final layout holds 46,417 placed cells with 7,440.8 um\ :sup:`2`
of cell area, as the sign-off command counts them (run record signoff-12). The
outline is sized from the synthesized netlist, as derived under `Outline`_.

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
antennas the six memories leave 16.2 um between the groups with these 20 um
bands, and the script stops. The five-antenna derivative sizes the bands of its
2048x39 memories from their own inputs (see `Five-antenna derivative`_).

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

The standard-cell rows are fed by M1 rails, with straps on M5, M6 and M7 and
a mesh on M8 and M9 that carries no signals. Signals use M1 to M7. Each macro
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

The requirements accept 3 to 5 antenna-carriers, and ``ANTENNAS`` of 3, 4 and
5 elaborate. Any other value stops elaboration with the error "dssm: ANTENNAS
must be 3, 4 or 5". The block ``dssm`` is built at 4 and the derivative
``dssm_a5`` at 5. All antenna fields inside the block are 3 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - ``ANTENNAS``
     - 2048-word macros
     - All macros
   * - 3
     - ``u_sample0``, ``u_sample1``, ``u_grid0``, ``u_grid1``
     - 8
   * - 4
     - as at three, and ``u_grid2``
     - 9
   * - 5
     - as at four, and ``u_sample2``
     - 10

The latency and its bound at each count are given in `Budgets`_.
COLLISIONS3 reads 0 at three antennas and COLLISIONS4 below five.

Five-antenna derivative
-----------------------

The level ``dssm_a5`` is the block at ``ANTENNAS`` = 5 with the function of
release 1.4 (release 1.1's NR deadline change and release 1.4's two repairs),
hardened flat in an outline of its own. Its netlist and hand-off views name the
cell ``dssm_a5``, so that one chip library holds both blocks. The sources are a
copy of the RTL with the patches of releases 1.1 and 1.4 applied, the top
renamed ``dssm_a5``, 5 made the default of ``ANTENNAS``, and the egress change
of `Later start after a drop`_, which acts at five antennas only. The testbench
is the patched one at five antennas. Ports, clocks, modes, periods,
uncertainties and port budgets are those of ``dssm``, and ``eg_antenna`` uses
all three bits. The releases of ``dssm`` build from their own sources and
settings, which the derivative leaves as they are.

Size and macros
~~~~~~~~~~~~~~~

The derivative has ten macros: ``u_sample0`` to ``u_sample2`` and ``u_grid0``
to ``u_grid2`` (``fakeram7_2048x39``, roles as in `Memory roles`_),
``u_dl512``, ``u_dl256``, ``u_dl128`` and ``u_dl64``. The macros take 11.4 mW
(6 x 1.5 + 4 x 0.6), against 9.9 mW at four antennas, and 22,627 um\
:sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (synthesis)
     - ``dssm``, release 1.1
     - ``dssm_a5``
   * - cells
     - 37,726
     - 38,157
   * - registers
     - 10,536
     - 10,706
   * - planned placed cells
     - 50,000
     - 51,000

The fifth antenna adds its ingress counters, a sample memory wrapper, owner
flags and collision counters, so synthesis grows by about 400 cells. The
planned 51,000 placed cells are the requirements' estimate at four antennas
with that step. The counts of synthesis and of the final layout are reported
against it (the review table, DR43).

Five-antenna outline
~~~~~~~~~~~~~~~~~~~~

The floorplan script sizes the outline exactly as at four antennas (see
`Outline`_), from the five-antenna netlist at 53% starting utilization and a
core 1.2 times as tall as wide:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Value
     - Derivation
   * - standard cells
     - 6,044.1 um\ :sup:`2`
     - synthesized netlist
   * - macros
     - 22,627.0 um\ :sup:`2`
     - six 20.33 x 166.6 um, 33.25 x 46.8, 8.36 x 33.6, two 8.36 x 28.0
   * - tap cells
     - 268.5 um\ :sup:`2`
     - first pass at the size without them
   * - core, 1.2 tall to 1 wide
     - 213.300 x 255.960 um (54,596.3 um\ :sup:`2`)
     - width from the area at 53% on the 0.054 um site grid, height on the
       0.27 um row grid
   * - die
     - 217.620 x 260.280 um (56,642.1 um\ :sup:`2`)
     - core plus 2 x 2.16 um, against the limit of 59,000 um\ :sup:`2`

The die limit alone would allow about 50.8% starting utilization, and the
project's floorplan check holds the outline to 53%.

Macro placement and bands
~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is that of four antennas, and so is the order of the columns.
The sample memories stand beside the ingress strip and the grid memories
between the pipeline input and egress, all six upright and flush with the
south core edge. Sample memories pair from the west (``u_sample0`` MY with
``u_sample1`` R0), and the lone ``u_sample2`` (MY) faces the pipeline input.
``u_grid0`` (R0) faces the pipeline input from the east, and ``u_grid1`` (MY)
and ``u_grid2`` (R0) pair behind it. There are three gaps across the core: two
shared pin channels and the pipeline input channel, which holds the bands of
``u_sample2`` and ``u_grid0``. Abutting memories (``u_sample1`` with
``u_sample2``, ``u_grid0`` with ``u_grid1``) and the memories beside the
strips need no gap, because neither side holds rows inside the 1 um halo.

The strips take 34 um (18 + 16) of the core width and the six memories
121.98 um, which leaves 57.32 um for the three gaps. The four-antenna
arrangement, with a 20 um band on every pin edge, would need 20 + 20 for the
two shared channels and 2 x 20 + 4 for the pipeline input channel, 84 um. The
bands are therefore sized for each macro from its own inputs, as the band of
``u_dl512`` is (see `Hold-buffer bands`_).

A 2048x39 memory has 52 inputs besides ``clk``, spread over 94.4 um of its
166.6 um pin edge (y 70.3 to 164.7 um above its base), with its 39 outputs
below them. On the four-antenna layout no hold cell stood more than 1.8 um
from a memory's pin edge, with 1.2 to 1.6 hold cells an input (run record
a5-place-01), so 18 um of each 20 um band stayed empty. The band of a mirrored
pair is sized for its 104 inputs:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - pin register (SDFHx1) and inverter per input
     - 0.365 + 0.044 um\ :sup:`2`
   * - five hold cells (HB4xp67) per input
     - 5 x 0.102 um\ :sup:`2`
   * - area of the pair, 104 inputs
     - 95.5 um\ :sup:`2`
   * - depth over the 94.4 um of input pins, at half density
     - 2.02 um
   * - two halos of 1 um
     - 2.00 um
   * - band, the gap between the pair
     - 4.05 um

``u_dl512`` and the regfiles keep their 20 um bands. The columns, west to
east:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Column
     - x (um)
     - Contents
   * - ingress strip
     - 2.16 to 20.16
     - LTE writer and NR ingest
   * - ``u_sample0``
     - 20.16 to 40.49
     - MY, pins east
   * - shared pin channel
     - 40.49 to 44.54
     - band of both sample memories
   * - ``u_sample1``, ``u_sample2``
     - 44.54 to 85.20
     - R0 (pins west), MY (pins east)
   * - pipeline input channel
     - 85.20 to 134.42
     - bands of ``u_sample2`` and ``u_grid0``, feed queue, wrappers
   * - ``u_grid0``, ``u_grid1``
     - 134.42 to 175.08
     - R0 (pins west), MY (pins east)
   * - shared pin channel
     - 175.08 to 179.13
     - band of ``u_grid1`` and ``u_grid2``
   * - ``u_grid2``
     - 179.13 to 199.46
     - R0, pins west
   * - egress strip
     - 199.46 to 215.46
     - egress registers under the east-edge ports

The pipeline input channel is 49.22 um wide. It must hold the two facing bands
and 4 um for the pipeline input (``input_width``, the room that four antennas
leave beside the band of ``u_grid0``), 12.10 um in all, and the floorplan
stage and the floorplan check both fail below that. The delay lines stand
along the north edge with their pins west, as at four antennas. The core is
256 um tall, so the 2048x39 memories leave a strip of about 87 um above them,
and ``u_dl128`` stands under ``u_dl256``.

The bands are judged on the routed layout by the hold cells in front of each
memory input, their distance from the pin edge, the setup from each pin
register to its memory input, and the hold at FF there (``make
a5-make-macro-inputs``). The figures are in the integration notes, section
Five-antenna derivative.

Pins, power and clocks
~~~~~~~~~~~~~~~~~~~~~~

Pins keep their edges: the west edge carries the 104 ingress and NR pins, the
east edge the 39 egress pins and the north edge the 110 bus, strobe, clock,
reset and test pins. The power grid is that of four antennas (M1 rails,
straps on M5, M6 and M7, an M8 and M9 mesh, a grid of its own down to each
macro's M4 power pins), found by query over the ten macros. Static IR drop is
limited to 3% per rail with the 11.4 mW of macros, and as at four antennas
the block takes 1.5% per rail of it and the chip's grid down to the block's
mesh the other 1.5% (the integration notes, section Power). There is one clock
tree per clock, as at four antennas.

The fakeram Liberty is typical-only. Its delay arcs take the 10% derate of the
sign-off command's timing rules, and its setup and hold checks (50 ps each) are
taken at their typical values, as at four antennas. A 10% derate of the checks
as well would raise the hold requirement at the memory inputs to 55 ps. On the
routed layout the worst hold at a memory input then falls from 7.7 to 2.7 ps
with the flow's parasitics, still met (the review table, DR51).

Scan
~~~~

The derivative keeps eight chains, so its port list is that of ``dssm`` (the
review table, DR41). Chain 7 holds the 151 ``fab_clk`` flip-flops, which the
fifth antenna does not change, and chains 0 to 6 the ``core_clk`` flip-flops,
balanced in length to within a few flip-flops (six of 1,506 and one of 1,504 on the final layout, 10,691 flip-flops on the eight chains). The shift mode runs
at 100 MHz, so the longer chains cost only shift time.

Latency budget
~~~~~~~~~~~~~~

The latency is ``s`` + 1024 ``A`` + 2046 + ``R`` + ``e`` + 6 (see
`Budgets`_), 7,222 cycles at five antennas in the bench, against the bound of
1,024 x 7 + 256 = 7,424. The register terms ``s`` + ``R`` + ``e`` come to 50
cycles at four and five antennas, against the 252 that the bound leaves at
five. The inverse read from the grid memories to the pipeline input crosses
the wider channel, which costs wire delay and no register stage, because the
RTL's stages are the same at every antenna count. An antenna-symbol takes
1,024 cycles, and 2,060 once between antennas 0 and 1, against 3,200.

Power recovery (release 1.3)
----------------------------

Release 1.3 is a new layout of the level ``dssm`` at four antennas with the
function of release 1.1, which draws less power in the workload and can take
the place of release 1.1 in a chip without any other change. Its sign-off
configuration is ``dssm_lp``. The cell, clocks, modes, periods, uncertainties
and port budgets are those of ``dssm``. The sources are a copy of the RTL with
release 1.1's patches and the release's own power patches applied, and the
testbench is release 1.1's, unchanged. Releases 1.0 to 1.2 build from their own
sources and settings, which this release leaves as they are.

Power budget
~~~~~~~~~~~~

The specification's limit for release 1.3 is 46.0 mW in the workload run of the
sign-off command's power check, against 48.66 mW for release 1.1 (run
release-1.1). The nine macros take 25.65 mW of it (9.9 mW of the
specification's per-macro figures, the rest their access energy and leakage),
and the standard cells 23.01 mW, so at least 2.66 mW, 11.6% of the standard
cells' share, must go. The split by unit and kind of cell is in run power-01.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Kind of cell (run power-01)
     - Cells
     - mW
   * - macros, with the specification's 9.9 mW
     - 9
     - 25.65
   * - registers
     - 10,536
     - 11.45
   * - logic
     - 28,899
     - 6.32
   * - clock buffers below the clock gates
     - 631
     - 3.09
   * - clock buffers above the clock gates
     - 196
     - 1.44
   * - hold cells
     - 6,090
     - 0.48
   * - clock gates
     - 220
     - 0.22

The shift-register delay lines of stages 5 to 8 draw 4.25 mW, 3.87 mW of it in
their 1,920 flip-flops and the clock buffers below their gates, and are the
largest part that the function does not need. Standard-cell leakage is 0.07 mW
at the typical corner, and the hold cells off the macro inputs draw 0.31 mW.

Changes
~~~~~~~

The changes are chosen from the split of run power-01. Threshold voltage and
macro enables are left alone, because standard-cell leakage is small (see
above, against the plan's estimate of 0.2 mW) and the memory wrappers already
clock a macro only on an access (the review table, DR56 and DR69).

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Change
     - What it removes
     - Estimate
   * - addressed delay lines, stages 5 to 8
     - flip-flop clocks of the 1,920-flop shift registers: 107.6 M of them in
       the workload become 22.3 M
     - 2.8 mW
   * - frame window of the delay-line advances, stages 1 to 8
     - 7,670 advances and 3,832 delay-line macro accesses per symbol
     - 1.0 mW, 0.86 mW of it in the macros

Addressed delay lines
  The delay lines of stages 5 to 8 (32, 16, 8 and 4 samples) are a push
  register, ``L`` - 2 addressed entries and a head register instead of a shift
  register of ``L`` words. On each advance the push register takes the
  butterfly's sample, the entry at the write pointer takes the push register,
  the head takes that entry's old word, and the pointer moves on round the
  entries. A sample pushed at advance ``k`` is written into entry ``w`` at
  ``k`` + 1, read into the head at ``k`` + ``L`` - 1 when the pointer is back
  on ``w``, and used by the butterfly at advance ``k`` + ``L``, as in the
  shift register (the review table, DR66). Each entry has a clock gate of its
  own, enabled only by the stage's advance and the pointer's decode, so an
  advance clocks three words instead of ``L`` and no entry is clocked while
  the pipeline is idle. The entry gates take the ungated core clock at their
  clock pins, and that load is measured within the clock figures of the
  before-and-after table (DR62). The butterfly still writes one register and
  reads one register, so the butterfly's path and the one-cycle loops are as
  in release 1.1, and the read multiplexer from the entries to the head is a
  register-to-register path of its own (+104 to +431 ps in synthesis). The write pointer is reset with the
  core and the data registers are not. Stages 9 and 10 keep their shift
  registers.

Frame window
  A stage with delay ``L`` needs its delay line for a frame's 1,024 samples
  and the ``L`` samples after them, which push the frame's last differences out
  of the line. The delay line of stages 1 to 8 therefore advances only when a
  valid sample reaches the stage inside a frame window: from the frame's first
  sample to the ``L``-th sample after its last (positions 0 to ``L`` - 1 of the
  block that follows). A frame's first sample opens a new window, so when the
  next frame follows within ``L`` samples (the 126 flush samples between I1 and
  I2 at stages 1 to 3) the two windows join. Outside every window the samples
  are flush samples, or the output of earlier stages before a frame's data
  reaches the stage, and the line holds nothing that an output reads. A line
  advances only by its advances, so every advance inside a window sees the
  contents of release 1.1 and the frame outputs and the latency are unchanged.
  The stages' outputs outside every window differ from release 1.1's, and no
  port shows them, because the output unit takes only the 1,024 samples from
  the frame marker. Stages 9 and 10 advance on every valid sample, because
  their one-cycle loops are the tightest paths and a window there would save
  about 0.01 mW (the review table, DR67).

In the workload (six symbols, 48 frames, 56,046 pipeline samples) the window
removes these advances per symbol:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Stage
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - advances removed
     - 511
     - 767
     - 895
     - 1,021
     - 1,085
     - 1,117
     - 1,133
     - 1,141
   * - macro accesses removed
     - 128
     - 767
     - 895
     - 2,042
     - 
     - 
     - 
     - 

A window that stays open changes no output and only adds power, so the
testbench cannot see it. An RTL check counts each stage's advances per symbol
in the workload and compares them with this table (the review table, DR68).

The estimates of the changes come from the groups of run power-01, not from
netlists of the changes, and leave out the pointer copies, the entry gates,
the toggling of the read multiplexers, the spare cells, any extra hold cells
and the macro energy per clocked cycle. They are settled by measured power
(DR63): the project's estimate with the workload activity at placement and at
global route of release 1.3's layout, and the power check at sign-off, whose
run record gives the before-and-after table by group against run power-01.

Hold cells on scan shift paths switch with their driving flip-flop in
functional operation, because a flip-flop's output feeds both its logic and the
next scan input. The chains of release 1.3 are therefore built in two steps.
They are stitched by location after the first global placement, spares
included, as in the other releases and in CI (see the section Scan). Once the
clock tree is built, the flip-flops of each chain are ordered again within
that chain, by clock gate and then by clock arrival, so that consecutive
flip-flops share a clock branch and fewer shift paths need hold cells (the
review table, DR64).

Drop-in rules
~~~~~~~~~~~~~

A chip takes release 1.3 in place of release 1.1 with no change to its
floorplan, grid or timing. The following stay exactly as release 1.1 has them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - How it is held
   * - ports, pin shapes, pin order, outline
     - the sign-off's frozen table against release 1.1's final layout
   * - M8 and M9 supply mesh
     - release 1.3's LEF equal to release 1.1's committed LEF, because the
       frozen table does not see supply pins (the review table, DR54)
   * - clock arrival at the port registers
     - mean insertion delay of ``core_clk`` and ``fab_clk`` at the port
       registers within 5 ps of release 1.1's at SS and at FF (DR55)
   * - port arcs and pin capacitances
     - every arc of release 1.3's Liberty compared both ways with release
       1.1's, and none asks more of the chip by over 5 ps: a larger setup or
       hold requirement at an input, a larger maximum or a smaller minimum
       clock-to-output. No pin, clock pins included, has a capacitance over
       0.5 fF larger than in release 1.1's Liberty (DR55, DR60)
   * - scan ports and chain count
     - eight chains on the same ports

Macro places, the grid below M8, the clock trees, the scan order and all
routing inside may change. The port registers are those whose data or
clock-to-output path reaches a port without another register between. The
5 ps bound is taken on the mean over each clock's port registers, from the
final layout's extracted parasitics. The project's comparison of the two
releases fails on any miss, and is seen to fail on a planted raised arc.

The layout holds the port arcs in four steps. The cell on each signal port's
net takes release 1.1's cell type after the ports are buffered, and the repairs
leave it alone, since its pin capacitance and drive are part of the arcs. A
chain of buffers between each clock port and the root of its tree moves the
mean arrival at the port registers onto release 1.1's, on global routes and
again on the extracted layout, where the earlier stages are resized first.
Each group of port registers on one leaf net whose arrival is more than 2 ps
off release 1.1's then moves onto a buffer of its own, tapped from the leaf
net when the group is early and from the net in front of the leaf buffer when
it is late. Last, the routed repair times the functional mode a second time
with each port's delays set from release 1.1's model slack, less 3 ps, so that
the setup and hold repairs keep every arc inside the rule. The port budgets
are read on extracted parasitics only, because clock arrivals on placement and
global-route estimates ran 25 to 47 ps late on this block, and hold cells
padded against them stay once the tree speeds up. Release 1.1's port cells and
per-register arrivals are tables in ``lp/``, written from its final layout by
``make lp-port-tables``.

The new scan order and the spare flip-flops change the chain lengths, and the
stitch keeps each chain's first and last flip-flop next to its scan ports. A
chip that takes release 1.3 must regenerate its test patterns
(the review table, DR61). The release hands over the scan definitions of the
new order, the integration notes give the new chain lengths, and the shift
mode's port arcs are in release 1.3's Liberty.

Spare cells
~~~~~~~~~~~

Release 1.3 is the base layout of later metal-only fixes, so it carries
spare cells, about 1% of the placed cells, in small clusters over the
sequencer, the register block, egress and the pipeline input. Spare gates have
their inputs tied. Spare flip-flops are scan flip-flops with the data input
tied, stitched into the chains and counted in their lengths, on a clock gate
whose functional enable is tied off (the review table, DR58). They are tested
by the scan shift and draw no clock power in functional operation. Their types,
count and places, and each cluster's clock gate with its clock and its chain,
are in the integration notes (DR65).
The static timer takes a clock gate whose functional enable is tied low as
stopped in every mode, so the shift paths into and out of the spare
flip-flops are timed by a check of the project that lifts the ties in a session
of its own (the review table, DR70).
The layout carries 32 clusters of ten gates (two NAND2, two NOR2, two
inverters, a buffer, an AO21, an OA21 and an AO22), two scan flip-flops and
their clock gate, 416 cells in all, eight clusters over each of the four
units.

Margins
~~~~~~~

Setup at SS stays positive in both modes with the specification's
uncertainties and the sign-off command's 5% OCV, and hold at FF is at least
+6 ps in the sign-off command's own timing, the specification's goal for
release 1.3. Release 1.1 gives the chip +6.9 ps, and flat chip timing has read
hold inside a block 4 to 6 ps worse than the block alone (DR57). Sign-off has
read hold 2.2 to 3.2 ps below the flow's own figure on this block, so after
routing every path whose hold reads under 10 ps is repaired up to 10 ps, with
the trigger equal to the margin (the review table, DR59). The release is
judged on the sign-off timing alone, and a hold shortfall left there is
mended by the ECO stage of the flow, a script on the routed database. No
constraint, derate, port budget or margin of the flow is eased to save power.

The idle power ratio (at most 15% of burst), the clock-gate share (at least
90% of flip-flops), the pipeline fanout, the SLVT share and the IR limit are
measured again on the new layout. Release 1.1 draws 3.270 mW idle against
33.771 mW burst, 9.7% (run signoff-14). Release 1.3 lowers the burst power
more than the idle power, so its ratio rises, and the run record of its
sign-off gives both releases' idle and burst figures and ratios against the
15% limit (DR62).

Verification
------------

The testbench checks every egress sample against the reference model, and
every counter and register at the end of each run. Every run that keeps the
stream contract and holds egress and NR no longer than the interface
specification allows reports its antenna-symbols not sent in full (dropped,
abandoned or cut), which must be 0. Every run with sections on time and egress
never held reports its latency, which must be the same for every symbol of the
run and in every such run. Runs that break the contract or hold egress or NR
longer on purpose report their losses separately and check them against this
specification. The sign-off command runs the testbench at four antennas in
twelve runs, each with these cases beyond the steady flow, and in release 1.1
adds run nr_trickle as a bench of its own, because a design's bench holds at
most twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Cases
     - Review items
   * - workload
     - six symbols 13,000 cycles apart at full rate, the latency, the
       antenna-symbol interval and the activity for power
     - DR1, DR2, DR5, DR32
   * - config_change
     - commits just before a strobe, every symbol of a subframe
     - DR3
   * - collisions
     - collision counts at several thresholds
     - DR4
   * - compressed
     - symbol 2 at full rate 9,295 cycles after symbol 1's t0, the closest
       the stream contract allows, symbol 3 13,000 cycles after symbol 2's
       strobe, and symbol 5 with its first useful sample 5,200 cycles after
       symbol 4's t0 and then one turn of the antennas every 16 cycles, every
       antenna-symbol sent at the latency of workload
     - DR5, DR17, DR22, DR24, DR27
   * - backpressure
     - ``eg_ready`` held for 60 and 128 cycles during output 0 of symbols 0
       and 1, and for 100, 60 and 128 cycles during output 0 of symbols 3, 5
       and 7, each followed at full rate by the next symbol (nothing lost, no
       pause inside an antenna-symbol longer than the hold and 8 cycles),
       random stalls in symbol 2, and egress held across a symbol boundary
       twice: symbol 1's output 3 is cut by a grid write of symbol 2, and of
       symbol 9 output 0 is cut, outputs 1 and 2 are abandoned unsent and
       output 3 is sent exactly. Release 1.1 adds symbol 10's output 2 held
       into slot 7 of symbol 11, which leaves symbol 11's output 0 waiting in
       a later completion record
     - DR2, DR6, DR24, DR25, DR30, DR31
   * - core_reset
     - core reset alone in mid-traffic, asserted between clock edges and while
       an output is being sent, a counter read as the core enters reset, every
       port in the first cycle after release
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
     - format errors, a section for an antenna the block lacks, stale and
       misnumbered messages (symbols 0 and 2), the last antenna's header held
       past the symbol (symbols 1 and 4), antenna 1's data held past frame 1's
       deadline (symbol 3), late REs within the deadline on antennas 1, 2 and
       3 (symbols 5, 9 and 10), I0's header 300 cycles late with the next
       symbol at full rate (symbol 6), a whole message held until the next
       t0 and then discarded (symbol 8), and antenna 0's sections held past
       its deadline (symbol 11), with zeros on the late antenna from its
       deadline on and no frame dropped
     - DR5, DR18, DR19, DR28
   * - nr_trickle (release 1.1)
     - five symbols, symbols 1 and 3 slow and each followed at full rate from
       t0 + 5,200, with one antenna's single section sent one data beat every
       13 cycles (waits of 10 cycles, never 12 in a row): I0 of symbol 1 and a
       middle frame of symbol 3 (I1 at three antennas, I2 at four and five)
       are cut at the beat that the second form of the NR deadline predicts,
       within two beats, with zeros from the cut on, and no frame is dropped
     - DR34, DR35, DR37
   * - random
     - random configuration, levels and sections
     -
   * - contract_breach
     - three breaches of the stream contract, each followed by a clean gap: a
       strobe 50 cycles after the previous t0 with antenna 3 in bursts (every
       frame runs), antenna 1 sent last in one burst while the symbol before
       waits for NR to its deadlines (nothing dropped), and a first useful
       sample 4,000 cycles after the previous t0, which drops I3 and abandons
       output 2 unsent. Release 1.1 adds a fourth: a first useful sample
       4,256 cycles after symbol 7's t0, where I3 may start only at I2's last
       read, and a hold in symbol 7's output 2 whose cut leaves symbol 8's
       output 0 waiting in the last completion record
     - DR5, DR28

The same testbench runs at three and five antennas in ``make
bench-antennas``, outside the sign-off command (CI runs it at three). It runs
every run above but contract_breach, and fails unless every run passes and the
runs of one count give one latency.
``make eco-bench-antennas`` does the same with the testbench of release 1.1,
nr_trickle included, and ``make eco-trickle-v1.0`` runs nr_trickle on the RTL
of release 1.0 at three, four and five antennas, where it must fail: at four
and five the later frames are dropped (4 and 6 antenna-symbols), and at three
the trickling frames are never cut.
The cases differ in three places:

* At five antennas backpressure holds output 1 of symbols 3, 5 and 7 for 50,
  60 and 100 cycles. The hold of 50 loses nothing, and those of 60 and 100
  move output 2 past its start limit on Q, so it is abandoned unsent (DR31).
* Held across the symbol boundary in backpressure, symbol 1's last output is
  cut at five antennas and sent at three, and symbol 9 loses outputs 0 to 2 at
  three antennas and outputs 1 to 4 at five.
* nr_late holds antenna 2 in symbol 11 at five antennas. At three antennas a
  late frame from I1 on ends only once the next symbol's samples have brought
  E down, so output 2 of symbols 1, 3, 4 and 8 completes past its start limit
  on P and is abandoned unsent, and no frame is dropped (DR28).
* nr_trickle at three antennas cuts I0 of symbol 1 and I1 of symbol 3, and
  output 2 of both symbols is then abandoned at its start limit on P (DR35).

The derivative ``dssm_a5`` runs the twelve runs at five antennas in its own
sign-off bench check, with nr_trickle beside them (run record bench-03). Its
testbench times contract_breach for five antennas as well as four, and extends
run compressed, which the configuration runs with ``+nr_stall=8
+egress_hold=48``, by three symbols at the earliest strobes (DR40) and by the
margins of the section Five-antenna schedule at the limit and one cycle past
it: NR waits of I0 of 8 and 9 cycles and of I3 of 14 and 15, and holds of 48
and 49 cycles during output 3 (DR44). The cases past a margin lose exactly what
that section gives, counted apart from the figures that the goals read. Run
signoff-17 passes all of them, with 30 of 30 mutants, 18 of 20 in control, and
99.2% of lines and 98.7% of branches covered.

The figures of the twelve runs come from the sign-off command's bench check,
and those at three and five antennas from ``make bench-antennas``, both on
RTL 6922878 with the testbench of commit 936e785 (run record bench-01, release
1.0). Release 1.1 changes three rows at four antennas (run record bench-02):
backpressure and contract_breach lose 6 and 4 antenna-symbols with their new
cases, and nr_trickle cuts 2 frames and drops none at every count (2
antenna-symbols lost at three antennas, to start limits). The
latency and interval rows cover the nine runs with sections on time and
egress never held, and the interval is the longest from one antenna-symbol's
first sample to the next antenna's.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Figure
     - Runs
     - Three antennas
     - Four
     - Five
   * - latency (cycles)
     - nine runs
     - 5,174
     - 6,198
     - 7,222
   * - antenna-symbol interval (cycles)
     - nine runs
     - 1,150, 1,467 in compressed
     - 1,156
     - 2,060
   * - antenna-symbols dropped
     - nine runs
     - 0
     - 0
     - 0
   * - antenna-symbols lost to holds
     - backpressure
     - 3
     - 4
     - 7
   * - antenna-symbols lost to late NR
     - nr_late
     - 4
     - 0
     - 0
   * - late frames (NR_LATE)
     - nr_late
     - 8
     - 9
     - 11
   * - antenna-symbols lost to breaches
     - contract_breach
     - not run
     - 2
     - not run

The mutation check of the sign-off command kills 29 of 30 mutants, 17 of 20 in
control logic, with the testbench of release 1.0, and 30 of 30 and 18 of 20
with that of release 1.1. The twelve runs cover 99.2% of the RTL lines and
98.6% of its branches in both. Run records bench-01 and bench-02 give the
survivors and how each is answered.

The model check (``make model-check``) measures the numerical accuracy, and
the project's scripts cover scan shift through every chain, the four-state
reset, idle power and the antenna-count elaboration (``make lint-antennas``:
3, 4 and 5 elaborate, 6 is refused).

Sign-off
--------

The block is one flat level, so the timing that the sign-off command reports,
on the flat layout with extracted parasitics, is also the block's flat timing.
No separate flat-timing run is needed. The project's own scripts cover the
targets that the command does not measure: the utilization, the SLVT share (at
most 32% of cells), the fanout after placement, the clock-gate share, the idle
power, the floorplan rules and a scan shift simulation through every chain.
