# Linnet-DSSM

Linnet-DSSM merges one radio unit's downlink LTE and NR traffic on a shared 10 MHz carrier.
LTE samples from the CPRI deframer go through a 1024-point radix-2² single-path delay feedback
transform to a grid, NR resource elements replace LTE ones wherever NR owns them, and the
inverse transform returns time-domain samples to the CPRI framer. One pipeline does both
transforms for three to five antennas. Two levels are hardened flat on ASAP7 at 1,125 MHz: `dssm`
at four antennas, with nine SRAM macros and about 46,500 placed cells, and the derivative
`dssm_a5` at five antennas, with ten SRAM macros and about 46,500 placed cells in a larger outline.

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

The picture is the routed layout of `dssm` in release 1.1, run signoff-14 (made by `make
readme-image` on the ECO folder, `BUILD=build/eco`). The derivative's layout is in its run record
signoff-17 and in the integration notes. The five tall
memories stand on the south edge: the sample memories `u_sample0` and `u_sample1` in the west
beside the ingress logic, the grid memories `u_grid0` to `u_grid2` in the east toward egress, and
the pipeline input between the two groups. The delay-line memories and the transform lie in the
strip above them.

## Status

**Version 1.2**: the four-antenna block `dssm` in releases 1.0 and 1.1, unchanged, and the
five-antenna derivative `dssm_a5`, new in this version.

| Level | Release | Built from | Configuration | Hand-off views | Signed off |
| --- | --- | --- | --- | --- | --- |
| `dssm` | 1.0 (commit ab236f9) | `rtl/` and the flow scripts (`make final`) | `signoff/dssm.toml` | `views/` | signoff-13, release-1.0, again in signoff-16 and signoff-19 |
| `dssm` | 1.1 | release 1.0's routed layout with the ECO of `eco/` (`make eco-final`) | `signoff/dssm_nr_trickle.toml` | `views/1.1/` | signoff-14, release-1.1, again in signoff-16 and signoff-19 |
| `dssm_a5` | 1.2 | `rtl/` with `eco/rtl.patch` and `a5/` at five antennas, its own outline (`make a5-layout`) | `signoff/dssm_a5.toml` | `views/dssm_a5/` | signoff-17, release-1.2, again in signoff-19 |

**Release 1.0 and 1.1** stay as they were: `rtl/`, `tb/`, `model/`, `eco/` and their settings
build both layouts byte for byte (their `[[rebuilt]]` and `[frozen]` entries compare them), and
the derivative's settings are read over the flow's only when `FLOW_SETTINGS` names them. Release
1.1 is release 1.0 with one functional ECO: a frame whose NR REs trickle in is held to the NR
deadline's reserve for the later frames from the eighth cycle that it waits in all, so later
antennas are no longer dropped while the NR stream keeps its contracts (`doc/spec.rst`, section NR
deadline; review items DR34 to DR39). The patch changed seven registers of the sequencer, added
204 cells, swept 49, moved none and rerouted 414 nets (run record eco-02, which now also gives the
slack through the added cells: +198.9 ps of setup at SS and +40.3 ps of hold at FF).

**The derivative `dssm_a5`** is the same design at `ANTENNAS` = 5 with release 1.1's function,
hardened flat in its own outline, so that its netlist and views name the cell `dssm_a5` and one
chip library holds both blocks. `make a5-src` copies the sources to `build/a5/src`, applies
`eco/rtl.patch` and `eco/bench.patch`, renames the top and applies `a5/rtl.patch` and
`a5/bench.patch`; `a5/a5.mk` then runs the project's stage scripts on `build/a5` with
`a5/settings.tcl`. Its plan is in the specification (sections Five-antenna schedule and
Five-antenna derivative) and was reviewed against the requirements (DR40 to DR53). Two changes
came out of that work:

- A frame dropped at five antennas cost the output ahead of it as well, because egress marked the
  wrong output as followed by a dropped frame (DR48, found in run contract_breach at five). The
  derivative's egress keeps the dropped antenna until that output is complete (`a5/rtl.patch`,
  logic that exists only at five antennas).
- Release 1.0's floorplan gave every macro a 20 um pin band, which leaves 16.2 um between the
  memory groups at five. The derivative sizes the bands of the 2048x39 memories from their own 52
  inputs (4.05 um for a mirrored pair), and the 49.2 um channel between the groups holds the
  pipeline input and both facing bands (run records a5-place-01 and a5-route-01).

Outlines: `dssm` die 204.39 by 244.35 um (49,942.7 um²), core 200.07 by 240.03 um; `dssm_a5` die
217.62 by 260.28 um (56,642.1 um²), core 213.30 by 255.96 um; both at 53.0% starting utilization.

**Signed off: SIGNOFF PASS at every level.** `signoff run signoff/dssm_a5.toml --record` gave
SIGNOFF PASS with all 30 applicable checks, and every one of the project's own checks passed on
that layout (run signoff-17, commit c5fde99). `signoff run signoff/dssm_a5.toml --release` on the
same build passed every release bar (run release-1.2, started at commit eada0a6). `make signoff`
from a fresh clone of commit 63533b5, with an empty HOME and the lock beside it, rebuilt all three
layouts byte for byte and gave SIGNOFF PASS for `dssm` (31 checks), `dssm_nr_trickle` (32) and
`dssm_a5` (31) in one run, with every own check passing on the three layouts, in 117 minutes at 8
threads (run signoff-19). The run before it, signoff-18, had failed the derivative's planted
faults, whose runs inherited the derivative's make variables; commit 7b94650 fixed that. The
four-antenna releases keep their sign-off:
signoff-14 and release-1.1 for release 1.1, signoff-13 and release-1.0 for release 1.0, both
rebuilt and signed off again from fresh clones in signoff-16 and signoff-19. CI (`.ci/run`) passed on
clean clones with an empty HOME, with no other run on the machine's 15 cores: commit
63533b5 in 26 min 6 s with the parts of `make ci` one after another at 8 threads, and the tree of
commit 5515284 (whose `.ci/run` runs three parts at a time at 5 threads each) in 12 min 54 s, with
the same checks passing (run ci-01).

`signoff/pending` is empty.

Open, or not measured by anything here:

- Every figure that rests on the fakeram Liberty (macro timing, macro power, IR drop) is an
  estimate, because the view is typical-only. The sign-off command derates its delay arcs by 10%;
  its 50 ps setup and hold checks are taken at their typical values. Derated as well, they would
  leave 2.7 ps of hold at the derivative's worst memory input, with the flow's parasitics (DR51).
- The kit has no layout for the four macro types, so DRC and LVS treat the macros as black boxes
  at their LEF pins, and ASAP7 has no antenna rules.
- Hold at FF is +6.9 ps in `dssm` (at a grid memory's data input) and +6.4 ps in `dssm_a5` (inside
  the delay lines). Setup at SS is +17.8 ps in `dssm_a5`, against +37.7 ps in `dssm`: the egress
  change moved the synthesis of the transform (signoff-17).
- Egress holds have limits (`doc/interface.rst`, section Holding egress): a hold of more than
  128 cycles during output 0 leaves a gap of about one slot inside the antenna-symbol at three
  and four antennas, and at five antennas in the compressed case a hold of 49 cycles during
  output 3 loses an antenna-symbol (48 is the limit, derived in the specification and run in
  `dssm_a5`'s bench).
- At three antennas late NR REs can cost output 2 (DR35): with the next symbol at full rate from
  t0 + 5,200, NR waits of I0 and I1 of about 470 cycles in all, or a late I2, make output 2
  complete past its start limit, and it is abandoned unsent. No frame is dropped.
- At five antennas a drop of I2 or I3 (only under a contract breach) can still cost outputs 1 and
  2 on their memory's 36-cycle start limit (specification, section Five-antenna schedule).
- Release 1.1's ECO copied whole fan-in cones, so 135 of its 204 cells repeat logic that release
  1.0 already has, among them a copy of the core reset select (run record eco-02).
- Two mutants survive above the bars at both levels (survivors 92 and 107: one changes no port or
  grid word under the stream contracts, the other is unreachable with the memory placement; run
  records bench-02 and bench-03).
- The RTL-against-netlist check rests 120 of its compare points (of 32,549 in `dssm`, 33,113 in
  `dssm_a5`) on 20,000 random cycles rather than a proof (the transform's folded twiddle
  registers).
- The chip's SDC must restore the `core_rst_n` exception that the timing models leave out
  (`doc/integration.rst`), and the LEF blocks every layer over the outline.
- Run nr_trickle and the three-antenna bench run beside the sign-off runs (the sign-off command
  takes twelve), so they do not count at a release.

Hand-off views: `views/` holds release 1.0's (`make views-commit`), `views/1.1/` release 1.1's
(`make eco-views-commit`) and `views/dssm_a5/` the derivative's (`make a5-views-commit`). Release
1.0 and 1.1 share their LEF, SDC and scan definitions, and their Liberty files differ at
`core_rst_n` by up to 50.1 ps and at `nr_ready` and `eg_valid` by up to 23.8 ps. Each set belongs
to its own layout (`doc/integration.rst`).

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/runs.csv` and `runs/*.rst`.
The `dssm` column is release 1.1, run signoff-14 at commit 02d3dab (release 1.0, signoff-13 at
commit ab236f9, gave the same figures except where a row says otherwise). The `dssm_a5` column is
run signoff-17 at commit c5fde99. The project's own checks ran on the same layouts and are named
where they give the figure. Run signoff-19, from a fresh clone of commit 63533b5, rebuilt all
three layouts byte for byte and passed again.

| Target | Requirement | `dssm` (signoff-14) | `dssm_a5` (signoff-17) |
| --- | --- | --- | --- |
| Core clock | 1,125 MHz (888.8 ps) at SS, 0.63 V, 100 C; 27 ps setup uncertainty | setup slack +37.7 ps (func, SS) | +17.8 ps |
| Hold | 8 ps uncertainty, met at FF too | hold slack +6.9 ps (FF) | +6.4 ps |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup uncertainty | met | met |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +675.6 ps | shift setup +663.4 ps |
| Port budgets | LTE 355 ps, NR 445 ps both ways, egress 355 ps, AHB and strobe 45% | met; port-register skew 13.0 ps | met; 14.9 ps |
| Outline | 1.2:1 tall, 53% starting utilization; die at most 52,000 um² (`dssm`), 59,000 um² (`dssm_a5`) | 204.4 x 244.4 um (49,943 um²), 53.00% at the start, 56.10% routed | 217.6 x 260.3 um (56,642 um²), 53.01%, 55.64% routed |
| Layers | M1 to M7 for signals, M8 and M9 for power | no net above M7, no signal on M8 or M9 | the same |
| Static IR | at most 3% per rail (the block's share 1.5%) | VDD 1.01%, VSS 0.56% (estimate) | VDD 0.80%, VSS 0.74% (estimate) |
| SLVT share | at most 32% of cells | 4.0% (`slvt_share`) | 4.8% |
| Idle power | standard cells at most 15% of burst | 9.7% (3.27 of 33.77 mW, `idle-power`) | 9.0% (2.99 of 33.22 mW) |
| Clock gating | at least 90% of flops behind clock gates | 95.7% (10,085 of 10,536, `clock_gate_share`) | 95.7% (10,245 of 10,706) |
| Fanout | no transform flop drives more than 32 loads after placement | 0 of 6,574 over 32 (`fanout_check`) | 0 of 6,574 |
| Throughput | at most 3,200 cycles per antenna-symbol | 1,156 cycles | 2,060 cycles (once a symbol) |
| Latency | constant, at most 1,024 x (antennas + 2) + 256 cycles | 6,198 (bound 6,400), equal in every run | 7,222 (bound 7,424), equal in every run |
| No lost antenna-symbol within the deframer's rules | none lost | none dropped in any run that keeps the stream contracts; at three antennas late NR can cost output 2 (open list) | none dropped, the compressed case at the earliest strobes and its margins included |
| Antenna count | 3 to 5 accepted | 3, 4 and 5 build and pass the bench (`make lint-antennas`, `make eco-bench-antennas`) | built and laid out at 5 |
| Size | about 50,000 placed cells (estimate); 51,000 planned at five | 37,717 cells from synthesis, 46,572 placed, nine macros | 38,147 from synthesis, 46,528 placed, ten macros |
| DRC, LVS, routing | no class of error beyond a stock block's | pass; 0 router violations, opens or shorts | the same |
| Power | (activity of the workload run) | 48.7 mW (estimate) | 55.7 mW (estimate) |

| ECO of release 1.1 | Goal | Measured | Run |
| --- | --- | --- | --- |
| Cells of release 1.0 moved | 0 | 0 | signoff-14 (`frozen`, `goals`) |
| Cells added | at most 218 | 204 (49 swept, 0 resized) | signoff-14 |
| Nets rerouted | at most 538 | 414 | signoff-14 |
| Ports, pins, pin order, outline, placement, clock tree kept | unchanged | unchanged, the 49 swept cells aside | signoff-14 (`frozen`) |

| Verification | `dssm` | `dssm_a5` |
| --- | --- | --- |
| Bench, 12 runs against the model, on RTL and both netlists | pass (signoff-14) | pass, run compressed with the earliest strobes and the margins (signoff-17) |
| Run nr_trickle | pass on release 1.1 at three, four and five antennas, fails on release 1.0 (`make eco-trickle-v1.0`) | pass (signoff-17, beside the twelve runs) |
| Coverage | 99.2% of lines, 98.6% of branches | 99.2%, 98.7% |
| Mutants | 30 of 30, 18 of 20 in control | 30 of 30, 18 of 20 |
| Equivalence, final netlist against the resynthesized RTL, and against the RTL | proved, 120 of 32,549 points of the RTL check by random cycles | proved, 120 of 33,113 by random cycles |
| Clock-domain crossings | 10 of 10 listed and of their scheme | the same |
| Scan shift through all 8 chains | pass (10,521 flops) | pass (10,691 flops) |
| Four-state reset: no control output unknown | pass | pass |
| Hand-off views: SDC alone, models against the flat netlist, LEF against the DEF | pass (`make eco-views`) | pass (`make a5-views`) |
| Model SQNR, forward at -20 dBFS | 63.8 dB (`make model-check`) | the same model |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off command's
lock, design and bench checks (and mutants and coverage), the bench at three antennas, then the
flow through global placement with its checks (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies), the equivalence of that netlist with the RTL, and the early
sign-off of the placed design. For release 1.1 it adds the same function checks under
`signoff/dssm_nr_trickle.toml` on the patched copy, the patched bench at three antennas with run
nr_trickle, and run nr_trickle on release 1.0's RTL, which must fail. For `dssm_a5` it adds the
function checks under `signoff/dssm_a5.toml` and the derivative's flow through global placement
with the same checks, equivalence and early sign-off (`make a5-ci`). The parts share no output
folder; `.ci/run` runs three at a time (`make -k -j 3 --output-sync=target ci THREADS=5`).

| Target | What it does |
| --- | --- |
| `make ci` | the CI checks above |
| `make sim TEST=workload` | one bench run on the RTL in the simulator |
| `make bench-antennas` | every bench run that applies at three and five antennas (`BENCH_ANTENNA_COUNTS` picks the counts) |
| `make model-check` | the reference model against a double-precision transform (SQNR) |
| `make lint-antennas` | `ANTENNAS` 3, 4 and 5 elaborate and 6 is refused |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, each restarting from its saved database when its inputs' content changes |
| `make checks` | utilization, SLVT share, clock-gate share, fanout and floorplan rules on the placed design |
| `make scan-check`, `reset-x-check`, `idle-power`, `scandef` | the netlist checks: shift through every chain, four-state reset, idle over burst power, scan definitions |
| `make views` | the hand-off views from the final layout (GDS, LEF, SS and FF Liberty, netlist, SS and FF SPEF, SDC of both modes, scan definitions), read back |
| `make views-commit` | copies the text views into `views/`, which every sign-off compares with those just built |
| `make sdc-check`, `arc-check`, `domain-check`, `lef-check` | the hand-off SDC alone against the flow's timing, the models against the flat netlist, the ports' clock domains, the LEF against the final DEF |
| `make integration-figures`, `eco-integration-figures` | two figures of the integration notes, on the final layout of release 1.0 or 1.1: shift-mode slack with a case value on `scan_en`, and the openings of the default abstract over the macros |
| `make signoff` | every level from a clean checkout: `signoff-1.0`, then `eco-signoff`, then `a5-signoff` |
| `make signoff-1.0` | release 1.0: every stage to GDS and the views, the whole sign-off and the project's own checks |
| `make eco-src`, `eco-synth`, `eco-sim TEST=nr_trickle`, `eco-bench-antennas` | release 1.1's patched copy of the sources, its synthesis and its bench |
| `make eco-final`, `eco-views`, `eco-checks` | the ECO stages on release 1.0's routed layout, the views of the result and the project's own checks on it |
| `make eco-signoff`, `eco-views-commit` | release 1.1's whole sign-off with the project's own checks; its text views into `views/1.1/` |
| `make eco-trickle-v1.0` | run nr_trickle on release 1.0's RTL at three, four and five antennas, where it must fail |
| `make eco-path-slack` | the worst setup at SS and hold at FF through the cells that release 1.1's ECO added |
| `make a5-src`, `a5-synth`, `a5-sim TEST=compressed`, `a5-bench` | the derivative's copy of the sources, its synthesis, one bench run, and the sign-off command's function checks |
| `make a5-layout`, `a5-views`, `a5-views-commit` | the derivative's stages to GDS, its hand-off views, and its text views into `views/dssm_a5/` |
| `make a5-signoff`, `a5-ci` | the derivative's whole sign-off with the project's own checks, and its CI checks |
| `make a5-make-TARGET` | any of the targets above on the derivative's folder, for example `a5-make-scan-check` or `a5-make-macro-inputs` |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair, final and view stages, and the ECO stages of release 1.1 (`eco_*.tcl`); a level's own settings file is read over `flow/settings.tcl` |
| `eco/` | release 1.1's patches to the RTL and the testbench, its design description and make rules |
| `a5/` | the derivative's patches, design description, layout settings and make rules |
| `scripts/` | the project's own checks, the twiddle table generator, the GDS streamer |
| `tools/` | everything specific to the four tools |
| `signoff/` | sign-off configurations of every level and release, the specification's limits, open items |
| `views/` | the text views handed to chip integration, release 1.0's as `make views-commit` wrote them, release 1.1's in `views/1.1/` and `dssm_a5`'s in `views/dssm_a5/` |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

The specification (`doc/spec.rst`) starts with the design, then numerics, schedule and budgets,
memories, clocks, resets, scan and floorplan, and ends with the five-antenna derivative. Everything seen at the ports and registers is in
`doc/interface.rst`, and what a chip team needs is in `doc/integration.rst`.
