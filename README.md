# Linnet-DSSM

Linnet-DSSM merges one radio unit's downlink LTE and NR traffic on a shared 10 MHz carrier.
LTE samples from the CPRI deframer go through a 1024-point radix-2² single-path delay feedback
transform to a grid, NR resource elements replace LTE ones wherever NR owns them, and the
inverse transform returns time-domain samples to the CPRI framer. One pipeline does both
transforms for three to five antennas (four in the built block). The block is hardened flat on
ASAP7 at 1,125 MHz with nine SRAM macros and about 46,000 placed cells.

The 2048-word memories depart from the requirements' list, which gives each antenna one memory
for its samples and grid and adds one reorder memory. The macro set is kept exactly (five
2048x39 single-port macros at four antennas, one more than the antennas in general, with the
same size, port type and power), but their roles change: sample memories that only ingress
writes, and grid memories that hold the grids and the inverse outputs. With the listed roles a
symbol sent at full rate right after a slow one could not be sent in full at a constant latency,
because every output took a write and a read on the one reorder port and the inverse frame after
I0 read a memory that the next symbol's ingress was writing. The specification
(`doc/spec.rst`, section Memories) and the review table (DR27) give the reasoning.

<img src="doc/images/layout.png" alt="routed layout of dssm" width="400">

The picture is the routed layout of run signoff-12 (made by `make readme-image`). The five tall
memories stand on the south edge: the sample memories `u_sample0` and `u_sample1` in the west
beside the ingress logic, the grid memories `u_grid0` to `u_grid2` in the east toward egress, and
the pipeline input between the two groups. The delay-line memories and the transform lie in the
strip above them.

## Status

**Version 1.0** (tag `v1.0`). The RTL is frozen at commit 6922878, and the outline at 53%
starting utilization is die 204.39 by 244.35 um (49,942.7 um²), core 200.07 by 240.03 um
(48,022.8 um², 53.00% measured by `scripts/utilization.tcl`).

**Signed off: SIGNOFF PASS.** `make signoff` from a fresh clone of the release commit ab236f9
(tag `v1.0`), with an empty HOME and the lock beside it, rebuilt every stage, gave SIGNOFF PASS
with all 31 checks (the record, the committed views and the planted faults included) and passed
every one of the project's own checks, in 35 minutes (run signoff-13). Its netlist and layout
equal those of run signoff-12 byte for byte. `signoff run signoff/dssm.toml --release` on that
build passed every release bar (run release-1.0). Later commits change only documents and run
records.

`signoff/pending` is empty. The earlier open requirements are met: bench run compressed sends
every antenna-symbol at a constant latency, and `ANTENNAS` of 3, 4 and 5 build and pass the bench
(`make bench-antennas`).

Open, or not measured by anything here:

- Every figure that rests on the fakeram Liberty (macro timing, macro power, IR drop) is an
  estimate, because the view is typical-only; the sign-off command times it with a 10% derate.
- The kit has no layout for the four macro types, so DRC and LVS treat the nine macros as black
  boxes at their LEF pins, and ASAP7 has no antenna rules.
- Only four antennas are laid out. Three and five antennas are synthesized and simulated; the
  floorplan script refuses five, whose channel between the memory groups would be 16.2 um.
- Hold at FF has 6.9 ps against the 5.2 ps kept from the previous layout, at the grid memories'
  data inputs.
- Egress holds have limits (`doc/interface.rst`, section Holding egress): a hold of more than
  128 cycles during output 0 leaves a gap of about one slot inside the antenna-symbol, and at five
  antennas in the compressed case about 50 cycles of hold lose an antenna-symbol.
- NR REs that trickle in with every wait under 12 cycles never start the deadline's reserve for
  the later frames, so such a frame can still run to the plain deadline and the later antennas of
  its symbol be dropped. At three antennas an I1 or I2 that reaches its NR deadline after the next
  symbol's samples have started loses output 2 (run nr_late at three antennas,
  `late_lost_antenna_symbols` 4; `doc/interface.rst`, section NR messages).
- Four mutants survive above the bars; run bench-01 gives the answer to each.
- The RTL-against-netlist check rests 120 of its 32,549 compare points on 20,000 random cycles
  rather than a proof (the transform's folded twiddle registers).
- The chip's SDC must restore the `core_rst_n` exception that the timing models leave out
  (`doc/integration.rst`), and the LEF blocks every layer over the outline.

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/runs.csv` and `runs/*.rst`.
Runs signoff-13 and release-1.0, on the release commit, gave every signoff-12 figure again.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1,125 MHz (888.8 ps) at SS, 0.63 V, 100 C; 27 ps setup uncertainty | setup slack +37.7 ps (func, SS) | signoff-12 |
| Hold | 8 ps uncertainty, met at FF too | hold slack +6.9 ps (func and shift, FF) | signoff-12 |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup uncertainty | met (included in the slack above) | signoff-12 |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +675.8 ps | signoff-12 |
| Port budgets | LTE 355 ps, NR 445 ps both ways, egress 355 ps, AHB and strobe 45% | met; port-register skew 13.0 ps | signoff-12 |
| Outline | 1.2:1 tall, 53% starting utilization, die at most 52,000 um² | die 204.4 x 244.4 um (49,943 um²), 53.00% at the start, 56.07% routed | signoff-12 |
| Layers | M1 to M7 for signals, M8 and M9 for power | no net above M7, no signal on M8 or M9 | signoff-12 |
| Static IR | at most 3% per rail | VDD 1.01%, VSS 0.56% (estimate) | signoff-12 |
| SLVT share | at most 32% of cells | 4.0% | signoff-12, `slvt_share` |
| Idle power | standard cells at most 15% of burst | 9.7% (3.27 of 33.76 mW) | signoff-12, `idle-power` |
| Clock gating | at least 90% of flops behind clock gates | 95.7% (10,085 of 10,536) | signoff-12, `clock_gate_share` |
| Fanout | no transform flop drives more than 32 loads after placement | 0 of 6,574 over 32 | signoff-12, `fanout_check` |
| Throughput | at most 3,200 cycles per antenna-symbol | 1,156 cycles (1,150 at three antennas, 2,060 at five) | signoff-12, `make bench-antennas` |
| Latency | constant, at most 1,024 x (antennas + 2) + 256 cycles | 6,198 at four antennas, equal in every run; 5,174 at three, 7,222 at five | signoff-12, `make bench-antennas` |
| No lost antenna-symbol within the deframer's rules | none lost | none in any run that keeps the stream contracts, run compressed included | signoff-12, `make bench-antennas` |
| Antenna count | 3 to 5 accepted | 3, 4 and 5 build and pass the bench | `make lint-antennas`, `make bench-antennas` |
| Size | about 50,000 placed cells (estimate), nine SRAM macros | 37,766 cells from synthesis, 46,417 placed, nine macros | signoff-12 |
| DRC, LVS, routing | no class of error beyond a stock block's | pass; 0 router violations, opens or shorts | signoff-12 |

| Verification | Result | Run |
| --- | --- | --- |
| Bench, 12 runs against the model, on RTL and both netlists | pass, 21.9 s together | signoff-12 |
| Bench at three and five antennas, 11 runs each | pass | `make bench-antennas`, bench-01 |
| Coverage | 99.22% of lines, 98.64% of branches | signoff-12 |
| Mutants | 29 of 30, and 17 of 20 in control | signoff-12, bench-01 |
| Equivalence, netlist against RTL | proved (and the final netlist against the synthesized one) | signoff-12, CI |
| Clock-domain crossings | 10 of 10 listed and of their scheme | signoff-12 |
| Scan shift through all 8 chains (10,521 flops) | pass | signoff-12 |
| Four-state reset: no control output unknown | pass | signoff-12 |
| Hand-off views: SDC alone, models against the flat netlist, LEF against the DEF | pass (the SDC within 1 ps, after the fix recorded in signoff-12) | signoff-12, `make views` |
| Model SQNR, forward at -20 dBFS | 63.8 dB | `make model-check` |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off command's
lock, design and bench checks (and mutants and coverage), the bench at three and five antennas,
then the flow through global placement with its checks, the equivalence of that netlist with the
RTL, and the early sign-off of the placed design.

| Target | What it does |
| --- | --- |
| `make ci` | the CI checks above |
| `make sim TEST=workload` | one bench run on the RTL in the simulator |
| `make bench-antennas` | every bench run that applies at three and five antennas |
| `make model-check` | the reference model against a double-precision transform (SQNR) |
| `make lint-antennas` | `ANTENNAS` 3, 4 and 5 elaborate and 6 is refused |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, each restarting from its saved database when its inputs' content changes |
| `make checks` | utilization, SLVT share, clock-gate share, fanout and floorplan rules on the placed design |
| `make scan-check`, `reset-x-check`, `idle-power`, `scandef` | the netlist checks: shift through every chain, four-state reset, idle over burst power, scan definitions |
| `make views` | the hand-off views from the final layout (GDS, LEF, SS and FF Liberty, netlist, SS and FF SPEF, SDC of both modes, scan definitions), read back |
| `make views-commit` | copies the text views into `views/`, which every sign-off compares with those just built |
| `make sdc-check`, `arc-check`, `domain-check`, `lef-check` | the hand-off SDC alone against the flow's timing, the models against the flat netlist, the ports' clock domains, the LEF against the final DEF |
| `make integration-figures`, `eco-integration-figures` | two figures of the integration notes, on the final layout of release 1.0 or 1.1: shift-mode slack with a case value on `scan_en`, and the openings of the default abstract over the macros |
| `make signoff` | every stage from a clean checkout to GDS and the views, the whole sign-off and the project's own checks |

`THREADS` (default 8) pins the thread count of every tool, so that runs repeat exactly. Build
products go to `build/`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges the
design, and the synthesis, layout, simulation and equivalence tools named with their versions and
steps in [tools/README.rst](tools/README.rst). OpenROAD, KLayout and Verilator do the rest. The
ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`); none of its files is
copied here.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model and its floating-point check |
| `tb/` | top-level testbench, netlist benches, models of the macros and of three cells for our own simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and view stages |
| `scripts/` | the project's own checks, the twiddle table generator, the GDS streamer |
| `tools/` | everything specific to the four tools |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `views/` | the text views handed to chip integration, as `make views-commit` wrote them |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

The specification (`doc/spec.rst`) starts with the design, then numerics, schedule and budgets,
memories, clocks, resets, scan and floorplan. Everything seen at the ports and registers is in
`doc/interface.rst`, and what a chip team needs is in `doc/integration.rst`.
