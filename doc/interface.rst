Linnet-DSSM interface specification
===================================

The block ``dssm`` has five interfaces: LTE ingress with the symbol strobe, NR
sections, egress, the AHB-Lite register bus and the test ports. All but the
register bus run on ``core_clk`` and are sampled at its rising edge. The
register bus runs on ``fab_clk``, which is asynchronous to ``core_clk``. The
numerics, the schedule and the reasons for the rules below are given in the
specification.

The parameter ``ANTENNAS`` is 4 in the built block. The values 3 and 5 are
also accepted, and every other value stops elaboration with an error. Antenna
tags run from 0 to ``ANTENNAS`` - 1.

Ports
-----

Samples on the data ports are complex, with I in bits [31:16] and Q in bits
[15:0], both two's complement.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1,125 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, may change at any time, taken through a two-flop
       synchronizer on ``core_clk`` when it falls and when it rises
   * - ``fab_clk``
     - in
     - 1
     -
     - register bus clock, 400 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - fab
     - register bus reset, active low, synchronous to ``fab_clk``, used without
       a synchronizer

LTE ingress and symbol strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lte_valid``
     - in
     - 1
     - core
     - one LTE sample in this cycle
   * - ``lte_antenna``
     - in
     - 3
     - core
     - antenna tag of the sample
   * - ``lte_data``
     - in
     - 32
     - core
     - the sample
   * - ``sym_strobe``
     - in
     - 1
     - core
     - with ``lte_valid``, the sample is the first of a symbol, cyclic prefix
       included
   * - ``sym_frame``
     - in
     - 1
     - core
     - with ``sym_strobe``, the symbol is symbol 0 of subframe 0

NR sections
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``nr_valid``
     - in
     - 1
     - core
     - a beat is offered
   * - ``nr_ready``
     - out
     - 1
     - core
     - the block takes the beat, low around a core reset (see `Core reset`_)
   * - ``nr_data``
     - in
     - 64
     - core
     - the beat (see `NR messages`_)
   * - ``nr_first``
     - in
     - 1
     - core
     - first beat of a message (the message header)
   * - ``nr_last``
     - in
     - 1
     - core
     - last beat of a message

Egress
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``eg_valid``
     - out
     - 1
     - core
     - a sample is offered, low around a core reset (see `Core reset`_)
   * - ``eg_ready``
     - in
     - 1
     - core
     - the framer takes the sample
   * - ``eg_data``
     - out
     - 32
     - core
     - the time-domain sample
   * - ``eg_antenna``
     - out
     - 3
     - core
     - antenna of the antenna-symbol, bit 2 constant 0 below five antennas
   * - ``eg_first``
     - out
     - 1
     - core
     - first sample (time index 0) of an antenna-symbol
   * - ``eg_last``
     - out
     - 1
     - core
     - last sample (time index 1023) of an antenna-symbol

AHB-Lite slave
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fab
     - byte address, bits [1:0] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - transfer size, only 2 (32 bits) is supported
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - this slave's transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - 0 OKAY, 1 ERROR

The slave has no HBURST, HPROT or HMASTLOCK inputs. Bursts are taken as
single transfers, and SEQ is handled like NONSEQ.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - both
     - selects ``core_rst_n`` in place of its synchronizer output
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs, chain 7 on ``fab_clk``, chains 0 to 6 on ``core_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs, numbered as ``scan_in``

In functional operation ``scan_en`` and ``test_mode`` must be held at 0. The
chains are stitched after placement, so in RTL ``scan_in`` is not read and
``scan_out`` is tied low.

Valid and ready
---------------

The NR and egress interfaces follow the same rule. A beat moves in a cycle in
which valid and ready are both high. Valid must not depend on ready in the
same cycle, and a source that raises valid holds the beat and valid unchanged
until the beat is taken. Ready may depend on valid and may change in any
cycle. The block follows these rules as a source on egress and requires them
of the source on the NR port.

LTE ingress
-----------

The LTE stream has no backpressure. Each cycle with ``lte_valid`` high
delivers one sample. ``sym_strobe`` and ``sym_frame`` are read only in a cycle
with ``lte_valid`` high, whatever the sample's antenna tag.

Stream contract
~~~~~~~~~~~~~~~

The deframer must

* send the antennas round-robin in ascending order, one sample of each antenna
  per turn, starting each symbol with antenna 0,
* send at most one sample per cycle,
* leave at least 5,200 cycles between one symbol's last useful sample and the
  next symbol's first useful sample,
* start symbols (strobes) at least 13,000 cycles apart, and
* use the normal cyclic prefix, 80 samples per antenna for symbols 0 and 7 and
  72 for the others.

Under this contract no grid write is lost, and every inverse frame that starts
ends before the next symbol's forward frames. With sections on time and egress
held no longer than `Holding egress`_ allows, every antenna-symbol is sent,
also when a slow symbol is followed by one at full rate (the specification,
section Symbol schedule). Late sections cost zeros on their own antenna (see
`Flow control`_). Outside the contract the output is not specified until the
next core reset, but the counters still report what the block saw.

Symbol numbering and samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, and once the configuration has arrived (STATUS.CONFIG_LOADED),
ingress ignores all samples until one with ``sym_strobe`` and ``sym_frame``
both high. Strobes before that are ignored and not checked.

A strobe with ``sym_frame`` starts symbol 0 of subframe 0. Any other strobe
starts the next symbol, from symbol 13 to symbol 0 of the next subframe, and
from subframe 9 to subframe 0. The sample that carries the strobe is the first
sample of the symbol.

Per antenna, the first CP samples of a symbol are dropped, the next 1,024 are
the useful samples and are written to the sample memory, and any later ones
are ignored. A sample whose tag is ``ANTENNAS`` or more is ignored and not
counted, but a strobe it carries is taken.

The symbol reaches t0 in the cycle in which the last antenna's 1,024th useful
sample is accepted. SYMBOLS counts one, and the symbol is transformed and sent.

Strobe check
~~~~~~~~~~~~

At each strobe after the first one taken (the ``sym_frame`` strobe that ends
the wait), each antenna's sample count of the previous symbol is compared with
CP + 1,024. If any antenna differs, STROBE_ERRORS counts one. A symbol that has
not reached t0 by the next strobe is lost. It is not transformed and not
counted again. A missing or misplaced strobe shifts the symbol numbering until
the next strobe with ``sym_frame``.

NR messages
-----------

The NR interface carries one message per symbol, in symbol order, for all
antennas. This framing carries the split-7.2 sections of the architecture
plan, with the O-RAN packet headers removed by the packet buffer.

A message is a header beat followed by sections in ascending antenna and,
within an antenna, in ascending and non-overlapping PRB order. A section is a
section header beat followed by four data beats per PRB. The parser tells the
beats apart by counting, so only the message header carries a marker
(``nr_first``). ``nr_last`` marks the last beat of the message. A message
without sections has ``nr_first`` and ``nr_last`` on its one beat.

.. list-table:: Message header (``nr_first`` = 1)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [49:0]
     - PRB ownership map, bit ``b`` set when NR owns PRB ``b``
   * - [57:50]
     - sequence number, 14 x subframe + symbol, 0 to 139
   * - [63:58]
     - zero

.. list-table:: Section header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [43:0]
     - zero
   * - [49:44]
     - number of PRBs, 1 to 50
   * - [55:50]
     - start PRB, 0 to 49
   * - [58:56]
     - antenna
   * - [63:59]
     - zero

.. list-table:: Data beat ``i`` (0 to 3) of a PRB
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [8:0]
     - Q mantissa of RE 3i
   * - [17:9]
     - I mantissa of RE 3i
   * - [26:18]
     - Q mantissa of RE 3i + 1
   * - [35:27]
     - I mantissa of RE 3i + 1
   * - [44:36]
     - Q mantissa of RE 3i + 2
   * - [53:45]
     - I mantissa of RE 3i + 2
   * - [59:54]
     - zero
   * - [63:60]
     - exponent of the PRB

The mantissas are 9-bit two's complement. REs 0 to 11 of PRB ``b`` are REs
12b to 12b + 11 of the carrier, in ascending frequency. The exponent is sent in
all four beats of a PRB, and the one in the first beat is used. Bits given as
zero are not checked. The expansion to 16 bits is given in the specification,
section NR block floating point.

Flow control
~~~~~~~~~~~~

The block takes a beat when it needs it, holding at most two section headers
and six data beats ahead of the merge, or when it is to be discarded. The
target is the inverse frame being fed or next to feed, given by its symbol's
sequence number and its antenna. It is set at the symbol's t0 and moves on as
frames complete or are dropped. ``nr_ready`` is low in core reset and until the
configuration has arrived. After that it is low while the next beat is needed
by a frame that is not yet being fed, or by a position that the frame has not
yet reached, and while a message header waits with no target. Beats that are to
be discarded are taken without waiting for a frame, at one a cycle apart from
up to two idle cycles at each header beat and the beat after it. A frame past
its NR deadline is the exception. The rest of the section in progress, beyond
the beats already held, is taken only after the frame's last position, at full
rate. A source that goes on sending that section slowly is therefore stalled
for the rest of the frame, and the next antenna's beats follow only after it,
so they can be late as well. With the sequence number ``tag`` of a message
header and ``want`` of the target:

* ``(tag - want) mod 140`` = 0: the header is taken and its map applies to
  all antennas of the symbol.
* 1 to 69 (newer): the header waits with ``nr_ready`` low.
* 70 to 139 (older): the whole message is taken and discarded, and NR_STALE
  counts one.

The sections of the target antenna are taken as the inverse frame reaches
their REs. Sections of a later antenna wait. The inverse frame waits for the
header before its first position and for each RE that a section still to come
may cover. Once the next section header is for another antenna, or the message
has ended, the frame's remaining NR REs are zero without waiting.

An inverse frame that waits for NR past its deadline (the specification,
section Symbol schedule) takes its remaining NR REs as zero, and NR_LATE counts
one for the frame. If no header has been taken by then, the frame uses an
all-zero map, so that LTE owns every RE. The deadline keeps room for the later
frames of the symbol, so late REs cost zeros on the late antenna. Every later
antenna still runs, and none is dropped, however the late REs are spread in
time, and one whose own beats are on time keeps its REs. REs on time are never
cut by it. At three antennas late REs can also cost output 2 (see below).
Release 1.0 dropped later antennas when the late REs trickled in without ever
keeping the frame waiting for 12 cycles in a row. Without a message header
every antenna of the symbol waits to its own deadline and counts one in
NR_LATE.

The deadline assumes the rest of the next symbol at one sample a cycle from its
strobe or its last useful sample that has arrived, or from t0 + 5,200 before
either, so REs can be cut long before the next symbol. A pause of the LTE
stream therefore cannot keep a frame waiting. If no LTE sample or strobe comes
after t0, every frame of the symbol ends by
t0 + 5,199 + 1,024 x ``ANTENNAS`` + 3. At five antennas a frame that waits
before the next strobe keeps only a few cycles of waiting beyond the NR restart
(8 + 2a cycles for frame a), so sections with format errors, discarded ahead of
its own, can make it late. At three antennas with the message header on time
and antenna 0's first section late, I0 waits at its first RE (grid position
212) and gives up at about t0 + 3,800 (estimate), even at the 13,000-cycle
spacing. The NR source must therefore offer each antenna's sections by the
start of its inverse frame to be sure they are used.

Sections are on time when the source offers the frame's beats back to back
from the start of its inverse frame, with ``nr_valid`` high, and offers the next
antenna's first section header, or the message's end, before the frame reaches
the end of its last section. A frame then waits only for the 6 cycles of the NR
restart at its start, or not at all, and its REs are never cut. A source that
offers beats in only some cycles can keep a frame waiting longer, and if the
waits pass the frame's reserve its REs are cut.

At three antennas a late frame can also cost output 2. When the next symbol
comes at full rate from t0 + 5,200 and NR waits of I0 and I1, about 470 cycles
in all, or a late I2, make I2 end later than about 1,030 cycles before the
earliest next start, output 2 completes past its start limit on P (36 cycles
after the next forward start) and is abandoned unsent (EGRESS_ABANDONED counts
one). This holds whether or not a deadline is reached, and at the 13,000-cycle
spacing the same waits lose nothing. At four and five antennas the last outputs
stand on memories that the next symbol writes later, and no output is lost this
way.

Errors
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Outcome
   * - message header older than the target (``(tag - want) mod 140`` of
       70 to 139)
     - message taken and discarded, NR_STALE + 1
   * - message header with a sequence number above 139
     - message taken and discarded, NR_FORMAT + 1
   * - section for an antenna of ``ANTENNAS`` or more
     - section taken and discarded, NR_FORMAT + 1
   * - section with 0 PRBs, or start PRB + number of PRBs above 50
     - section taken and discarded, NR_FORMAT + 1
   * - section whose start PRB is at or below the last PRB of an earlier
       section of the same antenna in the message that had no format error of
       its own
     - section taken and discarded, NR_FORMAT + 1
   * - section for an antenna below that of an earlier section in the message
       that had no format error of its own
     - section taken and discarded, NR_FORMAT + 1
   * - section for an antenna whose inverse frame was dropped or passed its
       deadline
     - section taken and discarded, NR_STALE + 1

A discarded section's data beats are taken and counted by the section's own
PRB count. Framing errors on the marker bits (``nr_first`` inside a message, or
``nr_last`` inside a section) have no specified outcome, and the source must
not produce them.

Egress framing
--------------

Each inverse frame gives one output of 1,024 time samples, sent as one
antenna-symbol in natural order, time index 0 to 1023. ``eg_antenna`` holds the
antenna for all samples of the antenna-symbol, ``eg_first`` is high with time
index 0 and ``eg_last`` with time index 1023. Bit 2 of ``eg_antenna`` is 0
below five antennas. Antenna-symbols go out in the order in which their frames
ran, which is ascending antenna within a symbol and symbol after symbol,
without the dropped and abandoned ones.

An output is complete when its last sample has been written. Egress takes the
complete outputs in the order of completion, and starts an output once the
output before it has been sent, cut or abandoned. At five antennas outputs 1,
2 and 3 of a symbol also wait until the next output of the symbol is complete
or its frame has been dropped, because that output is written to the other
half of the same memory. An output of the previous symbol starts only within
its start limit (see `Abandoned outputs`_). With ``eg_ready`` held high, an
antenna-symbol goes out on 1,024 consecutive cycles. The intervals between
antenna-symbols are given in the specification, section Symbol schedule.

Egress reads give way to pipeline writes and feed reads on the same memory. A
grid, an output or an inverse frame takes its memory for a whole slot, so
``eg_valid`` can then be low for up to about 1,024 cycles inside an
antenna-symbol. This happens only after ``eg_ready`` has been held, in these
cases:

* at three and four antennas, a hold of more than 128 cycles in all during
  output 0, which then waits for output 2's writes to the other half of P,
* at five antennas, a hold of more than about 1,000 cycles during output 0,
  which then waits for I4's reads of the other half of Z, and
* a hold longer than `Holding egress`_ allows.

Shorter holds leave no such gap.

The latency from t0 to the first ``eg_valid`` of the symbol's antenna 0 is
constant when sections are on time and egress is not held, and is at most
1,024 x (``ANTENNAS`` + 2) + 256 cycles: 5,376, 6,400 and 7,424 at three, four
and five antennas (the specification, section Symbol schedule).

Abandoned outputs
~~~~~~~~~~~~~~~~~

Egress never holds up the transform. Each output occupies one memory half
until egress has read its last sample, and the next symbol's frames write the
grid memories whether or not egress has finished. An output that is not sent
in full counts one in EGRESS_ABANDONED, and egress moves on to the next
output. This happens in three ways.

* **Cut.** A pipeline write to the half of the output being sent ends it. The
  samples already read from the memory still go out, the antenna-symbol ends
  without ``eg_last``, and the next antenna-symbol starts with ``eg_first`` as
  usual.
* **Abandoned while waiting.** A pipeline write to the half of a complete
  output that has not started removes it, and it sends nothing.
* **Abandoned at the start limit.** The present symbol is the one whose
  forward frames started last, and its forward start is the cycle before its
  first forward read at t0 + ``s``. An output of the symbol before it starts
  only if fewer than ``L`` cycles have passed since that forward start, and is
  otherwise abandoned unsent. Outputs of the present symbol always start.

``L`` depends on the memory that holds the output. The next symbol first
writes that memory 1024 (``k`` + 1) + 40 cycles after its forward start,
``k`` being the lowest grid index placed there, and an output needs 1,028
cycles from the decision to start it to its last read. Hence

``L = 1024 (k + 1) + 40 - 1028``

and an output that starts within its limit ends its reads before that write
unless ``eg_ready`` is held again.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Memory
     - ``L`` at three antennas
     - At four
     - At five
   * - ``u_grid0`` (P)
     - 36
     - 36
     - 2,084
   * - ``u_grid1`` (Q)
     - 1,060
     - 1,060
     - 36
   * - ``u_grid2`` (Z)
     -
     - 2,084
     - 4,132

EGRESS_SYMBOLS counts only antenna-symbols whose ``eg_last`` was taken. Once
egress has drained, and with no core reset in between, every symbol that
reached t0 adds ``ANTENNAS`` to the sum of EGRESS_SYMBOLS, INVERSE_DROPS and
EGRESS_ABANDONED.

Holding egress
~~~~~~~~~~~~~~

Holding ``eg_ready`` low delays every output still to be sent, in order. No
output is lost as long as each one ends its reads before the next symbol
first writes its memory, in either half. A write to the other half holds the
reads for a whole slot, and the outputs behind lose that time. The table gives
the longest total hold without loss once a symbol's egress has started, at the
closest spacing of 13,000-cycle strobes (next t0 at t0 + 13,000 - 8 x
``ANTENNAS``) and in the compressed case (the next symbol at full rate after a
slow one, next t0 at t0 + 5,199 + 1,024 x ``ANTENNAS``). A total hold up to
the figure loses nothing. At three and four antennas a hold of more than 128
cycles in all during output 0 uses 1,024 cycles of it, because every later
output then comes a slot later (see `Egress framing`_). The figures assume the
output queue empty when the hold starts, and the samples it holds (at most 8)
only add to them. At five antennas the figures are derived, and run at the
limit and one cycle past it, in the specification, section Five-antenna
schedule, which also gives the limit for a hold during each other output.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Antennas
     - Binding output
     - 13,000 spacing (cycles)
     - Compressed (cycles)
   * - 3
     - output 2 (P high) before grid 0 of the next symbol (P low)
     - 5,670
     - 450
   * - 4
     - output 2 (P high) before grid 0 of the next symbol (P low)
     - 4,630
     - 960
   * - 5
     - output 4 (P high) reaching its start limit, with the hold during
       output 3
     - 2,694
     - 48

At five antennas a hold that ends before output 1's egress starts is absorbed
by the wait of output 1 for output 2, up to about 1,000 cycles during output 0.

A longer hold loses outputs, each counted in EGRESS_ABANDONED, and every output
that is not cut or abandoned is still sent exactly. What is lost depends on
where the hold falls.

* A hold that moves an output's start past its start limit abandons that
  output unsent. The outputs behind it move up by the 1,024 cycles it would
  have taken, so they normally fit again and one antenna-symbol is lost. At
  five antennas in the compressed case a hold of 100 cycles during output 1
  abandons output 2 unsent, and outputs 3 and 4 are sent in full.
* A hold inside an output that keeps it running into the next symbol's writes
  to the other half of its memory makes it wait a slot for them, a gap of
  about 1,024 cycles, and it is cut if its own half is written next. The
  outputs behind it lose that slot and can pass their own start limits. At
  five antennas in the compressed case a hold of 100 cycles during output 2
  makes it wait while grid 0 of the next symbol is written to Q low, and the
  write of grid 1 to Q high cuts it. Outputs 3 and 4 are then past their start
  limit and are abandoned unsent, three antenna-symbols in all.

AHB-Lite behaviour
------------------

The slave takes an address phase at a rising edge of ``fab_clk`` at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ).
IDLE and BUSY transfers get OKAY with no wait state.

* Only 32-bit transfers (``ahb_hsize`` = 2) are supported. Any other size gets
  an ERROR response and has no effect.
* Address bits [1:0] are ignored.
* Registers in the fab domain (0x000 to 0x03C) complete with no wait state. A
  write takes effect at the edge that ends its data phase, and a read in the
  next transfer returns the new value.
* Reads of the core registers (0x040 to 0x074, except the collision counters
  of antennas not built) insert wait states while a snapshot is taken from the
  core, at most 16. Writes to them are ignored and complete with OKAY and no
  wait state, or with ERROR while the core is in reset.
* Unmapped addresses read 0 and ignore writes, with OKAY and no wait state.
* Writes to read-only registers are ignored, with OKAY.
* An ERROR response takes two cycles. In the first ``ahb_hreadyout`` is low and
  ``ahb_hresp`` high, in the second both are high.
* ``ahb_hrdata`` is valid in the last cycle of an OKAY read and is 0 otherwise.

An access to a core register gets ERROR while the core is in reset, as seen by
the fab side through STATUS.CORE_RESET, or when the core enters reset while the
access waits for its snapshot.

Registers
---------

Addresses are byte addresses of 32-bit words. Bits outside the listed fields
read 0 and ignore writes. The RW registers form the register storage and read
back the storage, not the set that the core uses.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4453534D
     - [31:0] constant ("DSSM" in ASCII)
   * - 0x004
     - STATUS
     - RO, bit 2 W1C
     - 0x4
     - [0] CORE_RESET, [1] COMMIT_BUSY, [2] BUS_RESET, [3] CONFIG_LOADED
   * - 0x008
     - COMMIT
     - WO
     - none
     - [0] write 1 to send the storage to the core, reads 0
   * - 0x010
     - NR_SHIFT
     - RW
     - 0
     - [3:0] alignment shift of the NR expansion
   * - 0x014
     - CELL_ID
     - RW
     - 0
     - [8:0] physical cell ID, sets the CRS shift (cell ID mod 6)
   * - 0x018
     - CRS_PORTS
     - RW
     - 0
     - [1:0] 0 one port, 1 two ports, 2 or 3 four ports
   * - 0x01C
     - CONTROL_SYMBOLS
     - RW
     - 1
     - [1:0] symbols of the control region, 0 to 3
   * - 0x020
     - MBSFN_SUBFRAMES
     - RW
     - 0
     - [9:0] bit ``n`` set when subframe ``n`` is an MBSFN subframe
   * - 0x024
     - COLLISION_THRESHOLD
     - RW
     - 0
     - [15:0] LTE magnitude above which an LTE loser counts
   * - 0x040 + 4a
     - COLLISIONS0 to COLLISIONS3
     - RO, core
     - 0
     - [31:0] collisions on antenna ``a``, COLLISIONS3 reads 0 with OKAY and
       no wait state with three antennas, also in core reset
   * - 0x050
     - NR_LATE
     - RO, core
     - 0
     - [31:0] inverse frames completed with zeros after the NR deadline
   * - 0x054
     - NR_STALE
     - RO, core
     - 0
     - [31:0] NR messages and sections discarded as stale or for a dropped or
       late frame
   * - 0x058
     - INVERSE_DROPS
     - RO, core
     - 0
     - [31:0] inverse frames dropped by the start rule, each an
       antenna-symbol never sent, which only a breach of the stream contract
       can cause (the specification, section Symbol schedule)
   * - 0x05C
     - STROBE_ERRORS
     - RO, core
     - 0
     - [31:0] strobes that did not match the previous symbol's sample counts
   * - 0x060
     - GRID_WRITES_LOST
     - RO, core
     - 0
     - [31:0] grid writes lost because the grid-write queue was full, which
       only a breach of the stream contract at three antennas can cause, reads
       0 at four and five antennas
   * - 0x064
     - NR_FORMAT
     - RO, core
     - 0
     - [31:0] NR messages and sections discarded for a format error
   * - 0x068
     - SYMBOLS
     - RO, core
     - 0
     - [31:0] symbols that reached t0
   * - 0x06C
     - EGRESS_SYMBOLS
     - RO, core
     - 0
     - [31:0] antenna-symbols sent (``eg_last`` taken)
   * - 0x070
     - EGRESS_ABANDONED
     - RO, core
     - 0
     - [31:0] outputs not sent in full, cut, abandoned while waiting or
       abandoned at the start limit (see `Abandoned outputs`_)
   * - 0x074
     - COLLISIONS4
     - RO, core
     - 0
     - [31:0] collisions on antenna 4, reads 0 with OKAY and no wait state
       below five antennas, also in core reset

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - CORE_RESET
     - the core is in reset, through a two-flop synchronizer
   * - 1
     - COMMIT_BUSY
     - a commit or a core request is being transferred, or a commit is queued
   * - 2
     - BUS_RESET
     - set by the bus reset, cleared by writing 1
   * - 3
     - CONFIG_LOADED
     - the core holds a committed set received since its last reset, through a
       two-flop synchronizer

COMMIT_BUSY reads 1 in any read after a COMMIT write with bit 0 set, until
the set is in the core and both phases of the handshake are complete. When it
reads 0 again, the core copy holds the set. CORE_RESET and CONFIG_LOADED read
0 for two ``fab_clk`` cycles after a bus reset, until their synchronizers hold
the core's state.

Counters
~~~~~~~~

The core registers at 0x040 to 0x074 are 32-bit counters in the core domain.
Each wraps at 2\ :sup:`32`, counts at most one per cycle, and is cleared only by
a core reset. A read returns the counter as it was at the ``core_clk`` edge
that takes the snapshot request. Increments in earlier cycles are included, and
an increment at that edge is not.

Configuration and context
-------------------------

The RW registers (0x010 to 0x024) are written to the storage and applied by a
COMMIT write with bit 0 set. The commit copies the storage into the fab side's
committed set and sends it to the core by a four-phase handshake, whose held
data register has no reset and stays unchanged for the whole transfer. The
storage is copied at the edge that ends the COMMIT write's data phase, or, for
a queued commit, at the edge at which the transfer before it completes. A
write that completes later goes into the next commit.

At each strobe the core copies its current committed set into the symbol's
context, which holds the set for that symbol (the specification, section
Symbol schedule).

After a core reset the core requests the committed set. The fab side answers
with its committed set, which is the storage of the latest commit, or the reset
values if there has been no commit since the last bus reset.

Behaviour around resets
-----------------------

Core reset
~~~~~~~~~~

``core_rst_n`` is sampled at the rising edges of ``core_clk``, which must run
for a core reset to take effect. It must be held low for at least three
``core_clk`` cycles. Below, edge 1 is the first rising edge that samples the
new level of ``core_rst_n``. That is the first rising edge after the change,
or the second when the change falls inside the synchronizer's setup and hold
window.

After ``core_rst_n`` falls, ``nr_ready`` and ``eg_valid`` fall just after
edge 2. A beat or sample can move at edge 2 and at no later edge, and an egress
sample offered but not taken by then is withdrawn. A core reset ends the NR
message in progress. The source withdraws a beat not taken by edge 2 and starts
again with a message header. The core enters reset just after edge 3 and its
flip-flops take their reset values at edge 4. In core reset, LTE samples are
ignored and no NR beat or egress sample moves. The symbols in flight are lost
without being counted, an antenna-symbol cut short is not completed, and the
counters return to 0.

After ``core_rst_n`` rises, the core leaves reset and both ports are enabled
just after edge 3, and the core runs from edge 4 on. It then requests the
committed set, and until the set has arrived it ignores LTE samples and holds
``nr_ready`` low. Ingress then waits for a strobe with ``sym_frame``. Egress
resumes with ``eg_first`` on the first antenna-symbol of a symbol that reached
t0 after the reset.

On the bus, the fab registers work normally during and after a core reset. The
outcomes for the core registers are listed under `Concurrent requests`_.

Bus reset
~~~~~~~~~

While ``ahb_hresetn`` is low the slave takes no transfer and drives
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the first ``fab_clk`` edge
at which the reset is sampled. The storage and the committed set return to
their reset values, COMMIT_BUSY clears, a queued commit is dropped, and
STATUS.BUS_RESET is set. A snapshot read in flight is abandoned. A read taken
after the reset never returns a snapshot requested before it.

The core keeps running on its last committed set, with its counters unchanged.
A bus reset during a commit transfer leaves the core with either the set it had
or the whole set being sent, never a mix of the two.

The slave takes an address phase in the first cycle in which ``ahb_hresetn`` is
high, with the registers at their reset values.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Ingress write and a forward read on one sample memory
     - Do not meet under the stream contract, because the forward reads end
       before the next symbol's first useful sample. Outside it the ingress
       write takes the port, and the read waits one cycle and the pipeline
       takes a bubble, with no effect on the output.
   * - Ingress write and I2's read on ``u_sample1`` (three antennas)
     - The ingress write takes the port. The read waits one cycle and the
       pipeline takes a bubble, with no effect on the output. Under the stream
       contract this happens in at most one cycle in three. Outputs 1 and 2
       can come later, and output 0 and the latency do not move.
   * - Ingress write and a grid write on ``u_sample1`` (three antennas)
     - The ingress write takes the port and the grid write waits in the
       grid-write queue, with no effect on the output. Under the stream
       contract this happens only when I0 has waited for NR REs. While the
       queue holds 8 entries or more the pipeline takes no new input. A grid
       write that finds the queue full is lost and GRID_WRITES_LOST counts
       one, which cannot happen under the stream contract.
   * - Pipeline write and feed read on one grid memory
     - Do not meet, because the placement puts them on different memories in
       every slot (the specification, section Memories).
   * - Pipeline write and egress read on the other half of one grid memory
     - The write takes the port and the egress read waits for as long as the
       writes last, up to a slot. ``eg_valid`` can be low for that time inside
       an antenna-symbol, and the order of samples is kept. This happens only
       after egress has been held.
   * - Pipeline write to the half of an output that egress has not finished
       reading
     - The output is cut if it is being sent and abandoned if it waits, and
       EGRESS_ABANDONED counts one (see `Abandoned outputs`_). This includes a
       write in the cycle of egress's last read of that half, which the write
       keeps from taking place.
   * - Feed read and egress read on one grid memory
     - The feed read takes the port and the egress read waits, as for a
       write, up to a slot for an inverse frame. This happens only after egress
       has been held.
   * - Output of the previous symbol due to start ``L`` cycles or more after
       the present symbol's forward start
     - The output is abandoned unsent and EGRESS_ABANDONED counts one, also
       when a cut is counted in the same cycle.
   * - Five antennas, output 1, 2 or 3 complete and the next frame of the
       symbol dropped
     - Egress starts the output at once, as if the next output were complete.
   * - Commit and strobe
     - The context takes the core copy of the committed set as it is before
       the ``core_clk`` edge that samples the strobe. A set written into the
       core copy at that edge or later applies from the next strobe on.
       Software that needs a set from a given symbol on waits for COMMIT_BUSY
       to read 0 before that symbol's strobe.
   * - Commit while a transfer is busy
     - The commit is queued and sent when the transfer completes. Several
       commits during one transfer give one further transfer, with the storage
       as it stands when it starts.
   * - Storage write while a transfer is busy
     - The transfer is not affected. The write goes into the next commit.
   * - Commit while the core is in reset
     - The committed set is updated on the fab side. COMMIT_BUSY stays 1 until
       the core has left reset and taken the set.
   * - Core request after a bus reset
     - The core gets the reset values, unless a commit has been made since the
       bus reset, in which case it gets that commit's set.
   * - Counter read and counter increment
     - The snapshot is the counter before the ``core_clk`` edge that takes the
       request. An increment at that edge appears in the next read.
   * - Core register access while STATUS.CORE_RESET reads 1
     - ERROR response. This includes the cycles just after ``core_rst_n``
       rises, until the core has left reset and the status has passed its
       synchronizer.
   * - Core register read waiting for its snapshot when the core enters reset
     - ERROR response.
   * - Core register read when the core has just entered reset but the status
       has not yet reached the fab side
     - The snapshot request waits, and the access ends with ERROR once the fab
       side sees the reset.
   * - Fab register access during or right after a core reset
     - Normal, with no wait state.
   * - Any access while ``ahb_hresetn`` is low
     - Not taken. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY.
   * - Access in the first cycle after ``ahb_hresetn`` rises
     - Taken normally. ID reads 0x4453534D, the storage reads its reset values,
       STATUS.BUS_RESET reads 1, and a counter read returns a fresh snapshot.
   * - LTE sample, NR beat or egress sample in the first cycle after a core
       reset ends
     - The sample is ignored, ``nr_ready`` and ``eg_valid`` are low.
   * - NR message for a symbol lost at ingress (no t0)
     - The message waits until the next symbol is the target, is then older
       than the target, and is discarded with NR_STALE counting one.
