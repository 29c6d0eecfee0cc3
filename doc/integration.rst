Linnet-DSSM integration notes
=============================

Linnet-DSSM is delivered as one flat hard block, ``dssm``, built with
``ANTENNAS`` = 4 on ASAP7, and as the five-antenna derivative ``dssm_a5`` (see
`Five-antenna derivative`_). The gateway carries six instances, one per 4T4R
radio unit on a 10 MHz DSS carrier. The instances are independent. Each has its
own clock, reset, data and register ports, and the chip decodes ``ahb_hsel``
for each instance's 4 KB register window. The ports and registers are given in
the interface specification, and the design in the specification.

The block is laid out in the floorplan of the sample and grid memories (run
record route-08). Run signoff-12 checked that layout and its hand-off views,
and every check passed but the planted faults of the project's own checks,
which passed when run again on their own. The figures below are from run
signoff-12 unless another run is named.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Size
     - Source
   * - die
     - 204.390 x 244.350 um (49,943 um\ :sup:`2`)
     - the LEF of the final layout
   * - core
     - 200.070 x 240.030 um, 2.16 um inside the die edge
     - run record route-08
   * - macros
     - nine, inside the core
     - the specification, section Macro placement

Every routing layer from M1 to M9 is blocked over the whole outline, so the
chip routes no wire across the block. The signal pins follow the data flow from
west to east, and the south edge, along which the 2048x39 memories stand, has
none.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 10 20

   * - Edge
     - Layer
     - Ports
     - Pins
     - Neighbour
   * - west
     - M4
     - ``lte_*`` (36), ``nr_*`` (68)
     - 104
     - CPRI deframer (abutting), packet buffer 0.4 mm away
   * - north
     - M5
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``ahb_hresetn``, ``sym_*``
       (2), ``ahb_*`` (86), ``scan_en``, ``test_mode``, ``scan_in`` (8),
       ``scan_out`` (8)
     - 110
     - register bus and symbol strobe, as the requirements place them
   * - east
     - M4
     - ``eg_*``
     - 39
     - CPRI framer (abutting)
   * - south
     -
     - none
     - 0
     -
   * - whole height
     - M9
     - VDD (18 straps), VSS (19 straps)
     - 2
     - the chip's grid, from above

The signal pins and the supply straps are those of the LEF of the final
layout, which equals the layout of run route-08. ``sym_strobe`` and
``sym_frame`` enter on the north edge but qualify the LTE sample of the same
``core_clk`` cycle, so the chip must route them with the LTE stream's timing.

Power
-----

The supply pins are 37 straps on M9, 1.6 um wide, alternating between VDD and
VSS and running over the core height (y 2.151 to 242.199 um), at a pitch of
10.8 um for each rail. They are the top of the block's grid, a mesh of such
straps on M8 and M9 that carries no signal, and reaches the standard-cell
rails through straps on M7, M6 and M5. Each macro joins it at its own M4
supply pins. The chip's grid connects to the M9 pins from above.

Static IR drop is limited to 3% per rail. The drops of the chip's grid and the
block's grid add, so the limit is divided between the two levels, as the
requirements ask. The block takes 1.5% per rail, measured from its M8 and M9
mesh with the chip's supply taken as ideal there, and the chip's grid down to
the block's mesh keeps the other 1.5%. The block is signed off against the 3%
limit and designed to its 1.5% share, with 1.5 mW assumed for each
fakeram7_2048x39 and 0.6 mW for each other macro (9.9 mW per instance, 59.4 mW
for the six).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - static IR drop, VDD
     - 1.006%, 7.04 mV (estimate)
     - signoff-12
   * - static IR drop, VSS
     - 0.562%, 3.93 mV (estimate)
     - signoff-12
   * - power, bench run workload
     - 48.66 mW, of which the macros 25.65 mW and the clock 4.75 mW
       (estimate)
     - signoff-12

The IR and power figures rest on the fakeram Liberty and on the assumed macro
power, so they are estimates.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Requirement
   * - ``core_clk``
     - 1,125 MHz (888.8 ps), with 27 ps setup and 8 ps hold uncertainty
   * - ``fab_clk``
     - 400 MHz (2.5 ns), asynchronous to ``core_clk`` with no phase relation
       assumed, with 75 ps setup and 8 ps hold uncertainty
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional operation. In scan shift both are 1 and both
       clocks run at 100 MHz.

Each clock has its own tree inside the block, from its north-edge port, and
the block divides no clock. The two clocks meet only in the block's
synchronizers and handshakes, so the SDC declares them asynchronous.

The requirements give the delay outside the block at each port. The block keeps
the rest of the period, less the setup uncertainty, for the path from the port
to its first register or from its last register to the port. Inputs are
registered near their ports and outputs come from registers. Only
``nr_ready`` and ``eg_valid`` pass one AND gate with the core reset after it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 14 24

   * - Ports
     - Edge
     - Outside the block
     - Period
     - Inside the block
   * - ``lte_*`` in
     - west
     - 355 ps, abutting
     - 888.8 ps
     - 506.8 ps
   * - ``nr_*`` in and out
     - west
     - 445 ps, 0.4 mm away
     - 888.8 ps
     - 416.8 ps
   * - ``eg_*`` in and out
     - east
     - 355 ps, abutting
     - 888.8 ps
     - 506.8 ps
   * - ``sym_*`` in
     - north
     - 45% of the period, 400.0 ps
     - 888.8 ps
     - 461.8 ps
   * - ``ahb_*`` in and out
     - north
     - 45% of the period, 1,125 ps
     - 2,500 ps
     - 1,300 ps

The budgets are measured from a reference point inside the block rather than
from the clock port. Each clock's port delays refer to the register clock pin
nearest the mean clock arrival of that clock (``-reference_pin`` in the SDC), as found
on the final layout. The chip therefore times the block's ports against the
block's own clock arrival, and the hand-off SDC belongs to the layout that it
was written for. In the SDC of the final layout the reference pins are the
clock pins of ``u_sequencer.u_output.write_data[11]`` for ``core_clk`` and of
``u_regs.u_ahb.snapshot_value[0]`` for ``fab_clk``.

The test ports are held static in the functional mode and are constrained at
40% of the period there. In the shift mode every port has 4 ns outside the
block (40% of 10 ns) and 5.925 ns inside. All ports are constrained with a
BUFx2_ASAP7_75t_L driver and a 5 fF load. The block's sign-off checks these
budgets and the skew at the port registers. In run signoff-12 every budget was
met at every corner:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - worst setup slack, functional mode, SS
     - +37.7 ps
   * - worst setup slack, shift mode, SS
     - +675.8 ps
   * - worst hold slack, both modes, FF
     - +6.9 ps
   * - worst setup and hold slack, TT
     - +185.2 ps, +10.5 ps
   * - skew at the port registers
     - 13.0 ps
   * - ``core_clk`` latency at SS
     - 270 ps

Resets
------

Each domain has its own reset, and either can be applied alone, in any state
of the other. ``fab_clk`` may be stopped low while no bus transfer is in
progress. The core runs on, and after a core reset it takes no traffic until
``fab_clk`` runs again and the fab side has answered its request for the
committed set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Requirement
   * - ``core_rst_n``
     - may be asserted and released at any time, with no relation to
       ``core_clk``, and must stay low for at least three ``core_clk``
       cycles. ``core_clk`` must run for the reset to take effect.
   * - ``ahb_hresetn``
     - must be generated synchronously to ``fab_clk`` and held low for at least
       one ``fab_clk`` rising edge. The block has no synchronizer for it, so it
       is timed as an AHB input.

The core reset passes a two-flop synchronizer on assertion and on release.
Counting from edge 1, the first ``core_clk`` edge that samples the new level
(the first or second edge after the change):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Edge
     - ``core_rst_n`` falls
     - ``core_rst_n`` rises
   * - 2
     - the last edge at which an NR beat or an egress sample moves, then
       ``nr_ready`` and ``eg_valid`` fall
     -
   * - 3
     - the core enters reset
     - the core leaves reset and both ports open
   * - 4
     - the core flip-flops take their reset values
     - the core runs, and requests the committed configuration

After the release the core ignores LTE samples and holds ``nr_ready`` low until
the configuration has arrived, and then waits for a strobe with ``sym_frame``.
The symbols in flight at the reset are lost uncounted, and egress resumes with
``eg_first`` on the first antenna-symbol of a symbol that reached t0 after the
reset. The register bus works normally throughout, and an access to a core
register during the core reset gets ERROR.

While ``ahb_hresetn`` is low the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` OKAY and takes no transfer. The register storage and the
committed set return to their reset values and STATUS.BUS_RESET is set. The
core keeps running on its last committed set with its counters, and a commit
cut by the bus reset leaves it the whole old or the whole new set. The slave
takes a transfer in the first cycle after the release. The interface
specification, section Behaviour around resets, gives the full behaviour.

Stream contracts
----------------

LTE ingress
~~~~~~~~~~~

The LTE stream has no backpressure. The deframer must send the antennas
round-robin in ascending order, one sample of each antenna per turn and
antenna 0 first in each symbol, at most one sample per cycle, with the normal
cyclic prefix. Between one symbol's last useful sample and the next symbol's
first useful sample at least 5,200 cycles must pass, and strobes must be at
least 13,000 cycles apart. Under this contract no grid write is lost, and with
NR on time and egress keeping up every antenna-symbol is sent at the constant
latency, also when a slow symbol is followed by one at full rate. Outside it
the output is not specified until the next core reset, but the counters still
report what the block saw (the interface specification, section LTE ingress).

NR sections
~~~~~~~~~~~

The packet buffer must send one message per symbol, in symbol order, each
header carrying the symbol's sequence number (14 x subframe + symbol), with
sections in ascending antenna and PRB order. It may leave out the message of a
symbol it has lost. A message that comes after its symbol has been sent is
taken and discarded (NR_STALE counts one), and the following symbols keep their
own messages, so a late or missing message never shifts later ones.

Sections are on time when each beat is offered no later than the block asks
for it. The message header and the sections of antenna 0 are needed from the
start of the first inverse frame, at t0 + 4,099 cycles at four antennas, and the sections of
each later antenna about 1,030 cycles after those of the antenna before, or
1,150 cycles between antennas 1 and 2 (the specification, section Symbol
schedule). The NR source must offer each antenna's sections by the start of
its inverse frame to be sure they are used.

A section that comes later delays the output until the frame's NR deadline.
From then on its REs are replaced by zeros on that antenna only, and NR_LATE
counts one. A frame without a header uses an all-zero map, so LTE owns every
RE. The deadline keeps room for the later frames of the symbol, so the later
antennas are still sent, with their own REs when these are on time, and no
frame is dropped. The deadline assumes the next symbol at the earliest time the
stream contract allows, so it can come long before the next symbol actually
arrives, and a frame that waits for NR ends within a bounded time after t0 even
while the LTE stream pauses. At three antennas, with the next symbol at full
rate from t0 + 5,200, NR waits of I0 and I1 can still make output 2 pass its
start limit, and it is then abandoned unsent (the interface specification,
section Flow control).

Egress
~~~~~~

Egress follows the valid and ready rule, and with ``eg_ready`` high an
antenna-symbol goes out on 1,024 consecutive cycles. Holding ``eg_ready`` low
delays every output still to be sent, in order. The transform never waits for
egress, so a hold that lasts too long costs output, each antenna-symbol not
sent in full counted in EGRESS_ABANDONED and every other one sent exactly. The
interface specification, sections Egress framing and Holding egress, gives the
rules and these limits:

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - Antennas
     - Hold in output 0 without a gap inside it
     - Total hold without loss, 13,000-cycle strobes
     - Total hold without loss, next symbol at full rate after a slow one
   * - 3
     - 128 cycles
     - 5,670 cycles
     - 450 cycles
   * - 4
     - 128 cycles
     - 4,630 cycles
     - 960 cycles
   * - 5
     - 1,003 cycles
     - 2,694 cycles
     - 48 cycles

A longer hold in output 0 leaves a gap of about 1,024 cycles inside it, and at
three and four antennas a hold of more than 128 cycles in all during output 0
uses 1,024 cycles of the total. A hold beyond the total loses outputs: one that
moves an output's start past its start limit abandons that output unsent,
usually one antenna-symbol, and one that keeps an output running into the next
symbol's writes can cut it and
the outputs behind it. The bench measured these outcomes in run backpressure
(run record bench-01): holds within the limits lost nothing at three to five
antennas, and at five antennas holds of 60 and 100 cycles in output 1 of a
symbol followed at full rate each lost output 2 alone.

Latency
-------

The gateway's LTE timing advance relies on the latency from a symbol's last
LTE sample (t0) to the first egress sample of its antenna 0. It is constant
when the deframer keeps the stream contract, the NR sections are on time and
egress keeps up, and it is given by the specification, section Symbol
schedule. The bench measures it in every symbol of every run with sections on
time and egress never held, and requires one value:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - ``ANTENNAS``
     - Measured
     - Bound
     - Run
   * - 3
     - 5,174 cycles (4.60 us)
     - 5,376 cycles (4.78 us)
     - ``make bench-antennas`` (run record bench-01)
   * - 4
     - 6,198 cycles (5.51 us)
     - 6,400 cycles (5.69 us)
     - sign-off bench check (run record bench-01)
   * - 5
     - 7,222 cycles (6.42 us)
     - 7,424 cycles (6.60 us)
     - ``make bench-antennas`` (run record bench-01)

The longest interval between the first samples of consecutive antenna-symbols
was 1,150 cycles at three antennas (1,467 with the next symbol at full rate),
1,156 at four and 2,060 at five, against the bound of 3,200. Four antennas are
laid out as ``dssm`` and five as ``dssm_a5`` (see `Five-antenna derivative`_),
whose sign-off bench measures the latency at five (run signoff-17).

Scan and test mode
------------------

All flip-flops but those of the reset and clock-domain synchronizers are on
eight scan chains, stitched by location after placement. Chain 7 holds the
``fab_clk`` flip-flops and chains 0 to 6 the ``core_clk`` flip-flops, balanced
in length. On the final layout chains 0 to 6 hold 1,478 to 1,482 flip-flops
each and chain 7 holds 151, 10,521 in all. The macros are not on the chains, and their pins are held by wrapper
registers that are.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain input and output, chain 7 on ``fab_clk``. Each ``scan_out`` is
       ANDed with ``scan_en``, so it reads 0 in functional mode.
   * - ``scan_en``
     - shift enable, and the test enable of every clock gate, so the gated
       clocks run during shift
   * - ``test_mode``
     - selects ``core_rst_n`` itself in place of its synchronizer output, so
       the core reset is controlled from the pin

Shift holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
100 MHz. In functional operation both must be 0. The scan definitions give the
order, clock and length of each chain.

Five-antenna derivative
-----------------------

``dssm_a5`` is the block at ``ANTENNAS`` = 5 with the function of release 1.4,
a hard block of its own with its own views (``views/1.4/``). It has the
ports, registers, clocks, resets, modes, port budgets and scan ports of
``dssm``, so the same chip-level connections and constraints serve both, and
one chip library holds both cells. The figures below are from run signoff-17
(commit c5fde99) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``dssm`` (release 1.1)
     - ``dssm_a5``
   * - cell name
     - ``dssm``
     - ``dssm_a5``
   * - antennas
     - 4, ``eg_antenna[2]`` always 0
     - 5, all three bits of ``eg_antenna`` used
   * - die
     - 204.390 x 244.350 um (49,943 um\ :sup:`2`)
     - 217.620 x 260.280 um (56,642 um\ :sup:`2`)
   * - core
     - 200.070 x 240.030 um
     - 213.300 x 255.960 um, 2.16 um inside the die edge
   * - macros
     - nine (five 2048x39)
     - ten (six 2048x39: ``u_sample0`` to ``u_sample2``, ``u_grid0`` to
       ``u_grid2``)
   * - macro power assumed
     - 9.9 mW
     - 11.4 mW
   * - power, bench run workload (estimate)
     - 48.7 mW
     - 55.7 mW, of which the macros 29.7 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.01%, 0.56%
     - 0.80%, 0.74%
   * - M9 supply straps
     - 18 VDD, 19 VSS
     - 20 VDD, 20 VSS
   * - latency
     - 6,198 cycles (5.51 us), bound 6,400
     - 7,222 cycles (6.42 us), bound 7,424
   * - longest interval between antenna-symbols
     - 1,156 cycles
     - 2,060 cycles (once a symbol, between antennas 0 and 1)
   * - scan chains 0 to 6, chain 7
     - 1,478 to 1,482, 151 flip-flops
     - 1,504 to 1,506, 151 flip-flops
   * - setup at SS, hold at FF
     - +37.7 ps, +6.9 ps
     - +17.8 ps, +6.4 ps

The pins keep their edges and layers (west M4, east M4, north M5), spread
over the longer edges of the larger outline. The block's share of the static
IR limit is 1.5% per rail, as for ``dssm`` (see `Power`_), and its drop of
0.80% leaves the chip's grid the same 1.5% down to the block's mesh. The
macros' power and every figure resting on the fakeram Liberty are estimates.

The egress hold limits of the interface specification, section Holding
egress, are tighter at five antennas: 48 cycles in all in the compressed case
and 2,694 at the 13,000-cycle spacing, during output 3. A frame dropped at five
antennas costs only its own antenna-symbols, because egress keeps the dropped
antenna with the output ahead of it (the review table, DR48). Release 1.1 at
four antennas has no such wait and needs no change.

Its hand-off views are made by ``make a5-views`` and ``make a5-views-commit``,
in the same way as those of ``dssm`` (see `How the views are made`_), with the
cell named ``dssm_a5`` throughout. The SDC of both modes is that of ``dssm``
written for the derivative's netlist.

.. image:: images/layout_a5.png
   :width: 60%

The routed layout of ``dssm_a5`` (``make a5-readme-image``). The six tall
memories stand on the south edge, the sample memories in the west and the grid
memories in the east, with the pipeline input in the 49.2 um channel between
them, and the delay lines along the north edge.

Release 1.3
-----------

Release 1.3 is a new layout of ``dssm`` at four antennas with the function of
release 1.1, built to take release 1.1's place in a chip and to draw less
power. Its views are in ``views/1.3`` (``make lp-views`` and ``make
lp-views-commit``). Its RTL is release 1.1's with the two power patches of
the specification, section Power recovery (release 1.3): addressed delay lines
in stages 5 to 8 and a frame window on the delay-line advances of stages 1 to
8. The views are those of layout 12 of run lp-route-02, which replaced layout 5 of run lp-route-01
with the same LEF, scan definitions and spares; the figures below are from run lp-route-02
unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - Release 1.3
   * - power, bench run workload (estimate)
     - 48.66 mW (run release-1.1)
     - 45.46 mW
   * - setup at SS, hold at FF
     - +37.7 ps, +6.9 ps
     - +53.1 ps, +12.2 ps
   * - scan chains 0 to 6, chain 7
     - 1,478 to 1,482, 151 flip-flops
     - 1,498 each, 157 flip-flops, the 64 spare flip-flops included
   * - spare cells
     - none
     - 416 in 32 clusters (see below)
   * - port arcs more than 5 ps above release 1.1's
     - 
     - 159 of 878 at SS, 99 of 878 at FF (``make lp-drop-in``)

The following are unchanged: the die (204.390 x 244.350 um) and core, the
ports and their pin shapes and order (the sign-off's frozen table against
release 1.1's final layout), the LEF, which equals release 1.1's byte for
byte and so keeps its M8 and M9 mesh, the pin capacitances within 0.5 fF
(worst +0.41 fF at ``core_clk``), the registers that the interface
specification names, and the latency of 6,198 cycles. The mean clock arrival
at the port registers is within 5 ps of release 1.1's: ``core_clk`` 261.3 ps
against 264.9 ps at SS and 161.1 ps against 161.8 ps at FF, ``fab_clk``
207.3 ps against 207.2 ps at SS and 122.5 ps against 122.9 ps at FF.

Release 1.3 does not yet meet the drop-in rule on every port arc, so a
chip's timing with release 1.1's models does not hold for release 1.3, and a
chip that takes release 1.3 must be timed with release 1.3's own models. Its
port registers sit on other branches of a new clock tree, whose clock slew
and arrival at several groups differ from release 1.1's, and the registers'
setup and hold times follow the slew. For the input ports of the ingest units
and ``ahb_hwdata`` the setup and hold requirements together exceed release
1.1's by more than the rule allows, which no shift of clock or data takes
back (run lp-route-02). The worst arcs at SS are setup +40.4 ps at
``core_rst_n``, hold +22.4 ps at ``ahb_hwdata[10]``, late clock-to-output
+28.8 ps at ``ahb_hrdata[19]`` and early clock-to-output +13.4 ps at
``eg_data[14]``. The routed repair of a drop-in sizes the cells of late port
paths, centers port windows under the rule and taps groups of port
registers by the ports' budgets (run lp-route-02).

The chains keep their ports and their first and last flip-flops, but their
order and lengths change, so the chip must load the scan definitions of
``views/1.3`` and generate its test patterns again.

Spare cells
~~~~~~~~~~~

Release 1.3 is the base of later metal-only fixes. Each of its 32 clusters
holds ten gates, two scan flip-flops, the clock gate of the flip-flops and a
tie-low cell, within 2.0 to 4.0 um: two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, a ``BUFx2``, an ``AO21x1``, an ``OA21x2`` and an ``AO22x1``. The
gates' inputs are on the tie cell and their outputs are open. The flip-flops
(``SDFHx1``, five of them resized by the repairs to ``SDFHx2`` or
``SDFHx4``) have their data input on the tie cell, their scan enable on
``scan_en``, and their clock from an ``ICGx2`` whose functional enable is on
the tie cell and whose test enable is ``scan_en``, so they are clocked only in
scan shift. ``make lp-spares`` writes the list with every cluster's place,
clock and cells (``build/lp/spares.txt``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Unit
     - Clusters
     - Place
     - Clock and chains
   * - pipeline input (``u_sequencer.u_feed``)
     - ``spare_input_0`` to ``_7``
     - x = 83 to 116 um, y = 43 to 173 um
     - ``core_clk``, chain 4 (``_4`` on chain 3)
   * - sequencer
     - ``spare_sequencer_0`` to ``_7``
     - x = 12 to 118 um, y = 83 to 184 um
     - ``core_clk``, chains 1 to 4
   * - register block
     - ``spare_regs_0`` to ``_7``
     - x = 6 to 15 um, y = 91 to 220 um
     - ``core_clk`` on chains 0 and 1, ``_3``, ``_4`` and ``_6`` on
       ``fab_clk``, chain 7
   * - egress
     - ``spare_egress_0`` to ``_7``
     - x = 134 to 198 um, y = 6 to 174 um
     - ``core_clk``, chains 5 and 6

A metal-only fix leaves every cell and the layers below M1 as they are. It
takes a spare gate by cutting its inputs from the tie cell and wiring them to
the new logic, and a spare flip-flop by moving its data input and the clock
gate's functional enable onto the new nets. The ECO of release 1.1 shows the
routing: the touched nets lose their wires, an incremental global route and a
detailed route wire them again on M2 to M7 while every other wire stays
(``flow/eco_route.tcl``), and the parasitics are extracted again for the
sign-off. A spare flip-flop stays in its chain, so the scan definitions keep
their order.

Release 1.4
-----------

Release 1.4 holds both levels, ``dssm`` and ``dssm_a5``, with two repairs of
the NR path, and replaces releases 1.1 and 1.2 in a chip.

* The NR deadline measures against the earliest next start as it stood at the
  earliest counter's last change (the specification, section Earliest next
  start). A pause of the LTE stream therefore cannot keep a frame waiting. With
  no LTE sample or strobe after t0, every frame ends by
  t0 + 5,199 + 1,024 x ``ANTENNAS`` + 3. At the 13,000-cycle spacing, REs that
  a frame waits for before the next strobe are cut as early as with the next
  symbol at full rate, and at three antennas output 2 is then sent (see `NR
  sections`_).
* A section for an antenna below that of the last section without a format
  error counts in NR_FORMAT and is discarded.

Each level is laid out again from its sources, in the core and signal pins of
the release it replaces. The LEF of ``dssm`` equals release 1.1's and that of
``dssm_a5`` equals release 1.2's, so the outline, the pins, the M8 and M9 mesh
and the blockages are unchanged. The cells, the scan order, the clock trees
and the routing inside are new, so the Liberty models, the hand-off SDC (whose
port budgets name register clock pins of the layout) and the scan definitions
differ, and the chip takes them from ``views/1.4/`` (``make r14-views-commit``
and ``make a5-views-commit``). The latency, the throughput and the register map
are unchanged. The layouts, views and scripts of releases 1.1 and 1.2 stay
buildable (``make eco-final``, and ``make a5-layout`` at commit f4b4eeb).

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout of the block. The kit has no layout for the fakeram macros, so
       their interiors are not in it.
   * - LEF
     - Abstract view with the outline, the signal pins by edge, the power
       pins and every layer blocked
   * - Liberty, SS and FF
     - Timing models of the routed block at the slow corner (SS, 0.63 V,
       100 C) and at the fast corner, written from the sign-off SDC without
       its driving cells
   * - Netlist with SPEF
     - Routed netlist and parasitics for flat timing of the chip
   * - SDC
     - Constraints for the functional mode and the scan shift mode
   * - Scan definitions
     - Eight chains with their order, clock and length, and the settings of
       ``scan_en`` and ``test_mode``
   * - Measured latency
     - The latency in ``core_clk`` cycles at three, four and five antennas
       (see `Latency`_)

The fakeram Liberty has a typical view only, so the figures that rest on it,
and the macro arcs of the block's own models, are estimates timed with a 10%
derate.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the views into ``build/views/`` from the final layout in
``build/flow/``, which it builds first if needed, and reads them back. The
LEF, both Liberty files, both SDC files and the scan definitions are committed
in ``views/``. ``make views-commit`` copies them there from a fresh build.
Every sign-off run compares the committed copies with the ones just built, with
Liberty figures allowed to differ by 1%, so they must be copied again for each
new final layout. The GDS, the netlist and the SPEF are not committed. The
timing models and the SPEF are written in one session for each corner, because
with both corners loaded the fast model takes the slow clock-to-output.

Release 1.0's views are committed in ``views/`` and release 1.1's in
``views/1.1/`` (``make eco-views-commit``), and each set belongs to its own
layout. The LEF, both SDC files and the scan definitions of the two releases
are equal. The Liberty files differ most at ``core_rst_n`` (setup arcs, up to
50.1 ps at SS) and at ``nr_ready`` and ``eg_valid`` (clock to output, up to
23.8 ps at SS), because the patch adds loads to the core reset nets on their
paths. Every other arc differs by at most 1.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - File
     - How it is made
   * - GDS
     - ``dssm.gds``
     - Copy of the final GDS
   * - LEF
     - ``dssm.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database.
       Every layer from M1 to M9 is blocked over the whole outline, so the
       chip routes no wire across the block.
   * - Liberty, SS and FF
     - ``dssm_SS.lib``, ``dssm_FF.lib``
     - ``write_timing_model`` on the extracted layout, from the final
       functional SDC with its ``set_driving_cell`` lines removed, so that no
       driver delay is added to the arcs. The port arcs are then set to the
       flat netlist's port timing (see `Timing models`_).
   * - Netlist
     - ``dssm.v``
     - Copy of the final netlist, without taps and fill
   * - SPEF, SS and FF
     - ``dssm_SS.spef``, ``dssm_FF.spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``, then
       ``write_spef``
   * - SDC
     - ``dssm_func.sdc``, ``dssm_shift.sdc``
     - The constraints as written for the final layout, with two changes
       (see `Constraints`_)
   * - Scan definitions
     - ``dssm.scandef``
     - Output of ``make scandef`` on the final DEF

The kit's extraction rules hold one process corner, so the two SPEF files
carry the same resistance and capacitance. The 56 open outputs of the netlist
(unused adder carries and macro data bits) have no wire and are not annotated.

Constraints
~~~~~~~~~~~

The hand-off SDC reads with the netlist, its SPEF and the kit's Liberty alone,
and names no other file. The port budgets refer to the register clock pin
nearest the mean clock arrival (``-reference_pin``), as found on the final
layout, so the SDC belongs to that layout and its netlist. It differs from the
SDC that the layout flow writes in two places:

* The driving cells name no library, so that the SDC reads with the Liberty of
  either corner.
* In the shift mode, ``scan_en`` is held by a false path instead of a case
  value of 1. The kit's clock gate passes no rising edge in OpenSTA while its
  SE input is held at 1, which would leave every gated register untimed in
  shift. The scan flops' arcs carry no condition on SE, so no other path
  changes.

``make sdc-check`` reads each mode at each corner with the kit's Liberty, the
netlist and that corner's SPEF, in OpenSTA and in the router's timer. It fails
on an SDC that reads a file or gives a warning, and on worst slack in the
router's timer more than 1 ps away from the layout flow's own report of the
same layout (``reports/5_2_eco.summary.rpt``). The two timers differ on some
arcs of complex cells (on release 1.4's ``dssm_a5``, OA332x2 from A1 falling
took 71.9 ps in the router's timer and 60.9 ps in OpenSTA at the same slew and
load), so OpenSTA's figures are printed beside the others but not compared.
The flow times its four scenes in one session, which moves its worst setup
slack at SS in the functional mode by 0.7 ps. Its own constraints timed one
scene a session, as here, give the hand-off SDC's figure exactly (run record
signoff-12). On the final layout of release 1.0, in OpenSTA:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup, hand-off SDC
     - Setup, flow
     - Hold, hand-off SDC
     - Hold, flow
   * - func
     - SS
     - 32.21 ps
     - 31.5 ps
     - 13.93 ps
     - 13.9 ps
   * - func
     - FF
     - 263.17 ps
     - 263.1 ps
     - 9.24 ps
     - 9.2 ps
   * - shift
     - SS
     - 671.26 ps
     - 671.3 ps
     - 13.93 ps
     - 13.9 ps
   * - shift
     - FF
     - 773.43 ps
     - 773.2 ps
     - 9.24 ps
     - 9.2 ps

With a case value of 1 on ``scan_en`` in place of the false path, the shift
mode reads 775.73 ps of setup and 27.65 ps of hold slack at SS in OpenSTA on
the layout of release 1.1, against 671.23 ps and 13.93 ps with the hand-off
SDC, because the data inputs of 10,272 of the 10,536 flip-flops are then
untimed. ``make eco-integration-figures`` measures both with the netlist, the
SS SPEF and the kit's SS Liberty of that layout.

Timing models
~~~~~~~~~~~~~

The models hold the functional mode. They leave out the SDC's exceptions, so
the chip's constraints must restore those that reach a port. No port path
crosses between the clocks. ``make domain-check`` traces every port bit
through the flat netlist, over every arc and ignoring case values, to the
registers and macros behind it, and compares the clocks that reach them with
the clock of the port's budget. On the final layout every port bit meets
registers of its own budget's clock alone. The exceptions between
``core_clk`` and ``fab_clk`` therefore apply only inside the block, and the
chip needs none of them at the block's pins. The test controls ``scan_en`` and
``test_mode`` have budgets on both clocks and are static in functional
operation. Of the 21 port bits with no clocked register behind them, 20 are
unread inputs (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``,
``nr_data[59]``), and ``eg_antenna[2]`` is tied low.

One exception must be restored: ``core_rst_n`` is asynchronous and is bounded
to 888.8 ps without clock latency and without a hold check. The chip must
constrain the path through the block's ``core_rst_n`` pin in the same way
(``set_max_delay 888.8 -ignore_clock_latency`` and ``set_false_path -hold``).
The models' setup arcs of ``core_rst_n`` are set for that bound, so under a
plain setup check they are pessimistic by the block's ``core_clk`` latency.

``make arc-check`` times each model under a wrapper with the block's ports,
and the flat netlist with its SPEF, under the hand-off functional SDC with
every port budget taken at the clock port and no driving cell. It compares the
setup and hold slack of rising and falling data at every port bit but the
clocks, 886 checks at each corner, and fails on a difference of more than
0.5 ps. As the layout tool wrote them for the final layout, the models differed
in 66 checks at SS and 56 at FF. The differences over 1 ps were:

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Port bits
     - Check
     - Model less flat, SS
     - Model less flat, FF
   * - ``ahb_hrdata[9:0]``
     - setup
     - -1.1 to -9.0 ps
     - -4.0 to -4.9 ps (seven bits)
   * - ``ahb_hrdata[2,3,6,8,9]``
     - hold
     - -1.4 to -10.2 ps
     - -1.8 to -4.3 ps (bits 2, 3 and 9)
   * - ``ahb_haddr[4,6]``
     - setup
     - -1.1 to -9.8 ps
     - -3.2 to -5.2 ps
   * - ``ahb_hready``, ``ahb_hsel``, ``ahb_htrans[1]``
     - setup
     - -3.2 to -4.2 ps
     - -1.9 to -2.3 ps
   * - ``core_rst_n``
     - setup
     - +236.9 ps
     - +141.9 ps

Each of these bus bits comes from or goes to several registers, and the model
pairs the latest clock of one with the latest data of another, which is
pessimistic. At
``core_rst_n`` the model credits the clock latency that the block's bound
leaves out, which is optimistic. The other differences were within 1.0 ps.
``make views`` therefore sets every arc that differs by more than 0.5 ps to the
flat netlist's timing, in two rounds, by a constant offset over its table.
Afterwards all 886 checks agree within 0.5 ps at both corners. The offset is
exact at the budget's conditions (ideal input edge, 5 fF load) and is carried
unchanged to other slews and loads.

Abstract
~~~~~~~~

``scripts/lef_check.tcl`` reads the LEF back against the final DEF at the end
of ``make views`` (and alone in ``make lef-check``). It fails unless the
outline equals the die, every pin shape equals the DEF's in layer and
rectangle, each macro is covered on every routing layer that it uses, and
every supply shape on M8 and M9 lies under an obstruction or a supply pin. On
the final layout it passed with:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - Pins
     - 255 (253 signal, VDD, VSS), each equal to the DEF
   * - West edge, M4
     - 104 pin shapes (``lte_*``, ``nr_*``)
   * - North edge, M5
     - 110 pin shapes (``ahb_*``, ``sym_*``, clocks, resets, test ports)
   * - East edge, M4
     - 39 pin shapes (``eg_*``)
   * - Supply pins, M9
     - 37 straps, 18 of VDD and 19 of VSS
   * - Macros
     - 9, each covered on its layers
   * - Supply shapes
     - 44 on M8 and 37 on M9, all covered

On the layout of release 1.1 the abstract with grown shapes, which
``write_abstract_lef`` writes by default, leaves M4 open over three of the
four delay-line macros (``u_dl64`` 2.65 um2, ``u_dl256`` 0.98 um2, ``u_dl128``
0.31 um2), where a wire of the chip would short. The LEF is therefore written
with every layer blocked. ``make eco-integration-figures`` writes the default
abstract from the final database into ``build/eco/figures/`` and measures the
openings over every macro.

The LEF and both Liberty files hold the 253 ports of the netlist as pins, and
every driver with a load is annotated by each SPEF read on the netlist
(``scripts/views_check.tcl``).

Not checked
~~~~~~~~~~~

* The fakeram Liberty is a typical view only, so the macro arcs in both models,
  and every figure that rests on them, are estimates timed with a 10% derate.
* The kit has no layout for the four macro types. DRC and LVS treat the nine
  macros as black boxes at their LEF pins, and the GDS holds no macro
  interiors.
* The models hold no shift-mode arcs. Scan shift at the chip must be timed on
  the netlist with its SPEF and ``dssm_shift.sdc``.
* The models' arcs were compared at the budget's conditions only.
* The scan definitions are checked only by the netlist bench that shifts
  through every chain, which reads the same chain table.
