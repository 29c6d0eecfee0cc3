Linnet-DSSM integration notes
=============================

Linnet-DSSM is delivered as one flat hard block, ``dssm``, built with
``ANTENNAS`` = 4 on ASAP7. The gateway carries six instances, one per 4T4R
radio unit on a 10 MHz DSS carrier. The instances are independent. Each has its
own clock, reset, data and register ports, and the chip decodes ``ahb_hsel``
for each instance's 4 KB register window. The ports and registers are given in
the interface specification, and the design in the specification.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout of the block. The kit has no layout for the fakeram macros, so
       their interiors are not in it.
   * - LEF
     - Abstract view with the outline, the signal pins by edge and the power
       pins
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
     - The latency in ``core_clk`` cycles from bench run workload (see
       `Latency`_)

The fakeram Liberty has a typical view only, so the figures that rest on it,
and the macro arcs of the block's own models, are estimates timed with a 10%
derate.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views into ``build/views/`` from the final layout in
``build/flow/``, which it builds first if needed. The timing models and the
SPEF are written in one session for each corner, because with both corners
loaded the fast model takes the slow clock-to-output.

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
     - ``write_abstract_lef`` on the final database
   * - Liberty, SS and FF
     - ``dssm_SS.lib``, ``dssm_FF.lib``
     - ``write_timing_model`` on the extracted layout, from the final
       functional SDC with its ``set_driving_cell`` lines removed, so that no
       driver delay is added to the arcs
   * - Netlist
     - ``dssm.v``
     - Copy of the final netlist, without taps and fill
   * - SPEF, SS and FF
     - ``dssm_SS.spef``, ``dssm_FF.spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``, then
       ``write_spef``
   * - SDC
     - ``dssm_func.sdc``, ``dssm_shift.sdc``
     - Copies of the constraints as written for the final layout
   * - Scan definitions
     - ``dssm.scandef``
     - Output of ``make scandef`` on the final DEF

The kit's extraction rules hold one process corner, so the two SPEF files
carry the same resistance and capacitance. The timing models leave out the
exceptions with ``-to`` between the two clocks, so a port path that crosses
from one clock to the other is timed more tightly in a model than at the
block's sign-off. The target ends by reading the views back in OpenROAD. The
LEF and both Liberty files must hold exactly the 253 ports of the netlist as
pins, and every driver with a load must be annotated by each SPEF read on the
netlist. The 65 open outputs (unused adder carries and macro data bits) have no
wire and are not annotated.

Pins
----

The pins follow the data flow from west to east, and the macros stand flush
with the south edge, which has no pins.

* West: LTE ingress (``lte_*``) and NR sections (``nr_*``), because the CPRI
  deframer abuts the west edge and the packet buffer lies 0.4 mm to the west.
* East: egress (``eg_*``), because the CPRI framer abuts the east edge.
* North: the register bus (``ahb_*``), the symbol strobe (``sym_*``), the
  clocks, the resets and the test ports, as the requirements place the bus
  and the strobe there.

The pin counts per edge are given in the specification, section Floorplan
and clocking. ``sym_strobe`` and ``sym_frame`` enter on the north edge but
qualify the LTE sample of the same ``core_clk`` cycle, so the chip must route
them with the LTE stream's timing.

Clocks and resets
-----------------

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
   * - ``core_rst_n``
     - may be asserted and released at any time and must stay low for at
       least three ``core_clk`` cycles. ``core_clk`` must run for the reset to
       take effect. ``nr_ready`` and ``eg_valid`` close two edges after the
       assertion, and the core stays in reset for three edges after the
       release (the interface specification, section Core reset).
   * - ``ahb_hresetn``
     - must be generated synchronously to ``fab_clk`` and held low for at least
       one ``fab_clk`` rising edge. The block has no synchronizer for it, so it
       is timed as an AHB input.
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional operation. In scan shift both are 1 and both
       clocks run at 100 MHz.

Each clock has its own tree inside the block, from its port. Each port sits on
``core_clk`` or ``fab_clk``, each supplied at the boundary by its own port, and
the block divides no clock. The two clocks meet only in the block's
synchronizers and handshakes, so the SDC declares them asynchronous.

Port timing
-----------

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

The test ports are held static in the functional mode and are constrained at
40% of the period there. In the shift mode every port has 4 ns outside the
block (40% of 10 ns) and 5.925 ns inside.
All ports are constrained with a BUFx2_ASAP7_75t_L driver and a 5 fF load.
The block's sign-off checks these budgets and the skew at the port registers.

IR drop
-------

Static IR drop is limited to 3% per rail. The drops of the chip's grid and the
block's grid add, so the limit is divided between the two levels, as the
requirements ask. The block takes 1.5% per rail, measured from its M8 and M9
mesh with the chip's supply taken as ideal there, and the chip's grid down to
the block's mesh keeps the other 1.5%. The block is signed off against the 3%
limit and designed to its 1.5% share, with 1.5 mW assumed for each
fakeram7_2048x39 and 0.6 mW for each other macro (9.9 mW per instance, 59.4 mW
for the six). The block's grid is fed over its M9 pins, which stand at a
10.8 um pitch for each rail. Its measured drop is 0.83% on VDD and 0.81% on VSS
(run record signoff-09), inside its share.

Latency
-------

The gateway's LTE timing advance relies on the latency from a symbol's last
LTE sample (t0) to the first egress sample of its antenna 0. It is constant
when the deframer keeps the stream contract (the interface specification,
section LTE ingress), the NR sections are on time and egress keeps up. The
requirements bound it at 1,024 x (4 + 2) + 256 = 6,400 ``core_clk`` cycles,
5.69 us. Bench run workload measures 6,198 cycles (5.51 us), the same for
every symbol of the run, and the first samples of consecutive antenna-symbols
come well within the bound of 3,200 cycles. The specification, section Symbol
schedule, derives both.

Sections are on time when each beat is offered no later than the block asks
for it. The message header and the sections of antenna 0 are needed from the
start of the first inverse frame, at t0 + 4,099 cycles, and the sections of
each later antenna about 1,030 cycles after those of the antenna before, or
1,150 cycles between antennas 1 and 2 at three and four antennas (the
specification, section Symbol schedule). A section that comes later delays the
output until the NR deadline, after which its REs are replaced by zeros on
that antenna only and NR_LATE counts one. The deadline keeps room for the later
antennas, which are still sent with their own REs. It assumes the next symbol
at the earliest time the stream contract allows, so it can come long before the
next symbol actually arrives. Egress backpressure delays the output, and a hold
longer than the interface specification allows (section Egress framing)
abandons outputs, each counted in EGRESS_ABANDONED.

Each NR message names its symbol by its sequence number (14 x subframe +
symbol), and the block applies it only to that symbol. The packet buffer must
send a symbol's message with the symbol's own number, in symbol order, and may
leave out the message of a symbol it has lost. A message that comes after its
symbol has been sent is taken and discarded (NR_STALE counts one), and the
following symbols keep their own messages, so a late or missing NR symbol
never shifts later ones. The symbol whose message is missing still costs
output: each of its inverse frames waits for the header until its NR deadline
and is then sent with LTE alone, each counted in NR_LATE (bench run nr_late).

A symbol sent at full rate right after a slow one (the next t0 9,295 cycles
after t0) is sent in full, with the latency unchanged (bench run compressed).
The previous memory roles lost I2 and I3 of the earlier symbol there. At the
gateway's sample rate no frame is dropped.
