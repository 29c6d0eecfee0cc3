# Linnet-DSSM

Linnet-DSSM merges one radio unit's downlink LTE and NR traffic on a shared 10 MHz carrier.
LTE samples from the CPRI deframer go through a 1024-point radix-2² single-path delay feedback
transform to a grid, NR resource elements replace LTE ones wherever NR owns them, and the
inverse transform returns time-domain samples to the CPRI framer. One pipeline does both
transforms for four antennas. The block is hardened flat on ASAP7 at 1,125 MHz with nine SRAM
macros and about 50,000 placed cells.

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

The picture is the routed layout of run signoff-09 (commit 3bc4ea6, made by
`make readme-image`): the five tall antenna and reorder memories stand on the south edge, the
delay-line memories and the transform pipeline lie in the strip above them, the ingress logic is
on the west edge and egress on the east.

## Status

**Signed off: SIGNOFF PASS** in run signoff-11: `make signoff` from a fresh clone of commit
7f95a92 (empty HOME, lock beside it) rebuilt every stage, gave SIGNOFF PASS with all 29 checks
(the record included) and passed every one of the project's own checks, in about 31 minutes. Its
netlist and layout equal those of run signoff-09 byte for byte, and run signoff-10 renewed the
record. Two requirements are still open (below), so the block is signed off by the command but
not done. The previous RTL (commit 155565b) was signed off in run signoff-07.

The RTL changed after that freeze to answer three cases of a second review of the plan (the
review table, DR17, DR18 and DR20): the drop rule now follows the next symbol's useful samples
cycle by cycle, grid writes wait in a queue behind ingress instead of being lost, and the core
reset closes `nr_ready` and `eg_valid` through registers one cycle before the logic behind them is
reset. The RTL is frozen again at commit 68571f3. The floorplan script sizes the outline for 53%
starting utilization (52.99% measured by `scripts/utilization.tcl`): die 206.064 by 246.510 um
(50,796.8 um²), core 201.744 by 242.190 um (48,860.4 um²).

`signoff/pending` holds no open item of the sign-off command. It keeps four rows of the
project's own:

- **Open requirement: no loss after a slow symbol.** A symbol sent at full rate right after a
  slow one keeps the deframer's rules but brings the next t0 9,295 cycles after t0, and the
  schedule then drops I2 and I3 of the earlier symbol, each counted (bench run compressed).
  The requirements allow no loss there. Meeting it needs the roles of the five 2048-word
  memories to change from symbol to symbol (`doc/spec.rst`, section Open cases; DR22).
- **Open requirement: five antennas.** `ANTENNAS` = 5 is refused at elaboration, while the
  requirements accept 3 to 5. It needs a fifth antenna memory and the same change (DR21).
- Two locked limits that may misstate the requirements: the planned size (`cells = 100000`,
  twice the requirements' estimate) and the IR limit (3% for the chip, where the requirements
  share it between levels; the block takes 1.5% and measures 0.83%).

Closed: every target in the table below but the two open requirements, every check of the
sign-off command, the project's own checks (utilization, SLVT share, clock-gate share, fanout after
placement, floorplan and scan rules, scan shift through every chain, four-state reset, idle
power), and the review table's runs (`doc/design_review.rst`) except DR21 and DR22.

Open, or not measured by anything here:

- The two open requirements above.
- Every figure that rests on the fakeram Liberty (macro timing, macro power, IR drop) is an
  estimate, because the view is typical-only; the sign-off command times it with a 10% derate.
- Two behaviours are reached only by a stream that breaks the deframer's contract (a grid write
  lost to a full queue, and a symbol's t0 while the previous symbol's inverse still runs). Bench
  run contract_breach exercises both and checks what the specification still defines there, but
  the specification leaves the schedule in the second case open.
- At full load the pipeline is busy for most of each symbol (forward frames, inverse frames and
  the flush advances that push each inverse out), so the idle-power figure rests on the one
  window with capture running and the pipeline idle, the first symbol's capture.
- Outside the stream contract the output is not specified; only the counters are promised.
- The kit has no layout for the four macro types, so DRC and LVS treat the nine macros as black
  boxes at their LEF pins, and ASAP7 has no antenna rules.

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/runs.csv` and `runs/*.rst`.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1,125 MHz (888.8 ps) at SS, 0.63 V, 100 C; 27 ps setup uncertainty | setup slack +33.9 ps (func, SS) | signoff-09 |
| Hold | 8 ps uncertainty, met at FF too | hold slack +5.2 ps (func and shift, FF) | signoff-09 |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup uncertainty | met (included in the slack above) | signoff-09 |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +672 ps | signoff-09 |
| Port budgets | LTE 355 ps, NR 445 ps both ways, egress 355 ps, AHB and strobe 45% | met; port-register skew 9.1 ps (core) and 2.4 ps (fab) at SS | signoff-09 |
| Outline | 1.2:1 tall, 53% starting utilization | die 206.1 x 246.5 um, 52.99% at the start, 56.2% routed | signoff-09 |
| Layers | M1 to M7 for signals, M8 and M9 for power | no net above M7, no signal on M8 or M9 | signoff-09 |
| Static IR | at most 3% per rail (block share 1.5%) | VDD 0.83%, VSS 0.81% (estimate) | signoff-09 |
| SLVT share | at most 32% of cells | 3.4% | signoff-09, `slvt_share` |
| Idle power | standard cells at most 15% of burst | 13.2% (3.25 of 24.61 mW) | signoff-09, `idle-power` |
| Clock gating | at least 90% of flops behind clock gates | 96.3% (11,155 of 11,582) | signoff-09, `clock_gate_share` |
| Fanout | no transform flop drives more than 32 loads after placement | 0 of 6,587 over 32 | signoff-09, `fanout_check` |
| Throughput | at most 3,200 cycles per antenna-symbol | 2,431 cycles | signoff-09, bench run workload |
| Latency | constant, at most 6,400 cycles | 6,192 cycles, equal for every symbol | signoff-09, bench run workload |
| No lost antenna-symbol within the deframer's rules | none lost | two lost after a slow symbol (open) | bench run compressed |
| Antenna count | 3 to 5 accepted | 3 and 4 (5 open) | `make lint-antennas` |
| Size | about 50,000 placed cells (estimate), nine SRAM macros | 40,380 cells from synthesis, 49,599 placed, nine macros | signoff-09 |
| DRC, LVS, routing | no class of error beyond a stock block's | pass; 0 router violations, opens or shorts | signoff-09 |

| Verification | Result | Run |
| --- | --- | --- |
| Bench, 12 runs against the model, on RTL and both netlists | pass, 21.7 s together | signoff-09 |
| Coverage | 99.57% of lines, 99.07% of branches | signoff-09 |
| Mutants | 30 of 30, and 20 of 20 in control | signoff-10 |
| Equivalence, netlist against RTL | proved (and the final netlist against the synthesized one) | signoff-09, CI |
| Clock-domain crossings | 10 of 10 listed and of their scheme | signoff-09 |
| Scan shift through all 8 chains (11,567 flops) | pass | signoff-09 |
| Four-state reset: no control output unknown | pass | signoff-09 |
| Model SQNR, forward at -20 dBFS | 63.8 dB | `make model-check` |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off command's
lock, design and bench checks (and mutants and coverage), then the flow through global placement
with its checks, the equivalence of that netlist with the RTL, and the early sign-off of the
placed design.

| Target | What it does |
| --- | --- |
| `make ci` | the CI checks above |
| `make sim TEST=workload` | one bench run on the RTL in the simulator |
| `make model-check` | the reference model against a double-precision transform (SQNR) |
| `make lint-antennas` | `ANTENNAS` 3 elaborates and 5 is refused |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, each restarting from its saved database when its inputs' content changes |
| `make checks` | utilization, SLVT share, clock-gate share, fanout and floorplan rules on the placed design |
| `make scan-check`, `reset-x-check`, `idle-power`, `scandef` | the netlist checks: shift through every chain, four-state reset, idle over burst power, scan definitions |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make views` | the hand-off views from the final layout: GDS, LEF, SS and FF Liberty, netlist, SS and FF SPEF, SDC of both modes, scan definitions |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and final stages |
| `scripts/` | the project's own checks, the twiddle table generator, the GDS streamer |
| `tools/` | everything specific to the four tools |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

The specification (`doc/spec.rst`) starts with the design, then numerics, schedule and budgets,
memories, clocks, resets, scan and floorplan. Everything seen at the ports and registers is in
`doc/interface.rst`.
