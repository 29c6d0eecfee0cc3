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
     - The latency in ``core_clk`` cycles from bench run workload (see
       `Latency`_)

The fakeram Liberty has a typical view only, so the figures that rest on it,
and the macro arcs of the block's own models, are estimates timed with a 10%
derate.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views into ``build/views/`` from the final layout in
``build/flow/``, which it builds first if needed, and reads them back. The
LEF, both Liberty files, both SDC files and the scan definitions are committed
in ``views/``. ``make views-commit`` copies them there from a fresh build.
Every sign-off run compares the committed copies with the ones just built, with
Liberty figures allowed to differ by 1%, so they must be copied again for each
new final layout. The GDS, the netlist and the SPEF are not committed. The
timing models and the SPEF are written in one session for each corner, because
with both corners loaded the fast model takes the slow clock-to-output.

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
carry the same resistance and capacitance. The 65 open outputs of the netlist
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

``make sdc-check`` reads each mode at each corner in OpenSTA with the kit's
Liberty, the netlist and that corner's SPEF. It fails on an SDC that reads a
file or gives a warning, and on worst slack more than 0.5 ps away from the
layout flow's own report of the same layout (``reports/5_2_eco.summary.rpt``).
On the layout of run signoff-11 all eight figures agree:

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
     - 29.66 ps
     - 29.6 ps
     - 20.81 ps
     - 20.8 ps
   * - func
     - FF
     - 252.70 ps
     - 252.8 ps
     - 6.88 ps
     - 6.9 ps
   * - shift
     - SS
     - 668.85 ps
     - 668.8 ps
     - 20.81 ps
     - 20.8 ps
   * - shift
     - FF
     - 772.72 ps
     - 772.7 ps
     - 6.88 ps
     - 6.9 ps

With the case value on ``scan_en``, the shift mode read 770.11 ps of setup
and 29.44 ps of hold slack at SS in OpenSTA, because the registers behind
clock gates were untimed.

Timing models
~~~~~~~~~~~~~

The models hold the functional mode. They leave out the SDC's exceptions, so
the chip's constraints must restore those that reach a port. No port path
crosses between the clocks. ``make domain-check`` traces every port bit
through the flat netlist, over every arc and ignoring case values, to the
registers and macros behind it, and compares the clocks that reach them with
the clock of the port's budget. On the layout of run signoff-11 every port bit
meets registers of its own budget's clock alone. The exceptions between
``core_clk`` and ``fab_clk`` therefore apply only inside the block, and the
chip needs none of them at the block's pins. The test controls ``scan_en`` and
``test_mode`` have budgets on both clocks and are static in functional
operation. Of the 22 port bits with no clocked register behind them, 21 are
unread inputs (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``,
``nr_data[59:58]``), and ``eg_antenna[2]`` is tied low.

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
clocks, 882 checks at each corner, and fails on a difference of more than
0.5 ps. As the layout tool wrote them, the models differed in 42 checks at SS
and 14 at FF. The differences over 1 ps on the layout of run signoff-11 were:

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Port bits
     - Check
     - Model less flat, SS
     - Model less flat, FF
   * - ``ahb_hrdata[0,1,4,5,7]``
     - setup, rising
     - -4.9 to -6.0 ps
     - -2.6 to -3.3 ps
   * - ``ahb_hrdata[2,3]``
     - hold
     - -6.8 to -13.0 ps
     - -3.7 to -7.3 ps
   * - ``core_rst_n``
     - setup
     - +235.9 ps
     - +143.1 ps

The read data bits come from several registers, and the model pairs the latest
clock of one with the latest data of another, which is pessimistic. At
``core_rst_n`` the model credits the clock latency that the block's bound
leaves out, which is optimistic. The other differences were within 1.0 ps.
``make views`` therefore sets every arc that differs by more than 0.5 ps to the
flat netlist's timing, in two rounds, by a constant offset over its table.
Afterwards all 882 checks agree within 0.5 ps at both corners. The offset is
exact at the budget's conditions (ideal input edge, 5 fF load) and is carried
unchanged to other slews and loads.

Abstract
~~~~~~~~

``scripts/lef_check.tcl`` reads the LEF back against the final DEF at the end
of ``make views`` (and alone in ``make lef-check``). It fails unless the
outline equals the die, every pin shape equals the DEF's in layer and
rectangle, each macro is covered on every routing layer that it uses, and
every supply shape on M8 and M9 lies under an obstruction or a supply pin. On
the layout of run signoff-11:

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
     - 38 straps of VDD and VSS
   * - Macros
     - 9, each covered on its layers
   * - Supply shapes
     - 45 on M8 and 38 on M9, all covered

The abstract with grown shapes, which ``write_abstract_lef`` writes by
default, left M4 open over three delay-line macros (``u_dl64`` 3.01 um2,
``u_dl256`` 1.19 um2, ``u_dl128`` 0.72 um2), where a wire of the chip would
short. The LEF is therefore written with every layer blocked.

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
