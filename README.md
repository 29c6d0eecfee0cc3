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

The picture is the routed layout of release 1.1, run signoff-14 (made by `make readme-image` on
the ECO folder, `BUILD=build/eco`). The five tall
memories stand on the south edge: the sample memories `u_sample0` and `u_sample1` in the west
beside the ingress logic, the grid memories `u_grid0` to `u_grid2` in the east toward egress, and
the pipeline input between the two groups. The delay-line memories and the transform lie in the
strip above them.

## Status

**Version 1.1**: release 1.0 with one functional ECO, the NR deadline change below. Release 1.0
is commit ab236f9 (RTL frozen at commit 6922878) and stays buildable: `make final` and `make
signoff-1.0` rebuild its database and sign it off from `rtl/` and the flow scripts, which release
1.1 leaves as they were. Release 1.1 is that database with the patch applied: `make eco-final`
applies `eco/rtl.patch` and `eco/bench.patch` to a copy of the sources in `build/eco/src`,
synthesizes the copy, and patches the routed layout of release 1.0 by the scripted stages
`flow/eco_patch.tcl`, `eco_route.tcl`, `eco_repair.tcl` and `eco_final.tcl`. Its sign-off
configuration is `signoff/dssm_nr_trickle.toml`, with the same locked limits, a `[frozen]` table
whose start is release 1.0's routed layout, and the ECO's own goals. The outline is release 1.0's:
die 204.39 by 244.35 um (49,942.7 um²), core 200.07 by 240.03 um (48,022.8 um², 53.00% starting
utilization).

**What the ECO changed, and why.** In release 1.0 a frame whose NR REs kept arriving, but never
after a wait of 12 cycles in a row, was held only to the plain NR deadline, so it could end too
late for the later frames of its symbol, which were then dropped although the NR stream kept every
contract. Release 1.1 counts every cycle that a frame waits for REs since it started, and applies
the deadline's reserve for the later frames from the eighth such cycle. REs on time wait only for
the 6-cycle NR restart and are never cut; late REs cost zeros on their own antenna, however they
are spread (`doc/spec.rst`, section NR deadline; review items DR34 to DR39). The patch changes the
next state of seven registers of the sequencer (`wait_count[3:0]`, `budget_reserve[2]`,
`zero_mode`, `nr_deadline`, found by an equivalence run of the two syntheses). It added 204 cells,
swept 49 that no longer drove anything, resized none, moved no cell of release 1.0 and rerouted
414 nets (run record eco-02; eco-01 records the first form of the patch).

**Signed off: SIGNOFF PASS, both releases.** `signoff run signoff/dssm_nr_trickle.toml --record`
on the ECO layout at commit 02d3dab gave SIGNOFF PASS with all 31 applicable checks (the `[frozen]`
comparison with release 1.0's layout, equivalence with the resynthesized patched RTL, the ECO's
goals and the planted fault that puts back release 1.0's RTL included), and every one of the
project's own checks passed on that layout (run signoff-14). `make signoff` from a fresh clone of
commit 35808b8, with an empty HOME and the lock beside it, rebuilt both releases and gave SIGNOFF
PASS for `dssm` (31 checks) and `dssm_nr_trickle` (32, the record included), with every own check
passing on both layouts, in 67 minutes (run signoff-16); both layouts equal those of the working
copy byte for byte. `signoff run signoff/dssm_nr_trickle.toml --release` passed every release bar
(run release-1.1). CI (`.ci/run`) passed on clean clones of commits b3d17f6 and 4c2a6dc with an empty HOME
in 15 and 11 minutes. Release 1.0 keeps its own sign-off (runs signoff-13 and release-1.0, commit
ab236f9). Later commits change only documents and run records.

`signoff/pending` is empty. Run nr_trickle passes on release 1.1 at three, four and five antennas
with no antenna-symbol dropped, and fails on release 1.0's RTL at each count (`make
eco-trickle-v1.0`: 4 and 6 antenna-symbols dropped at four and five antennas, the trickling frames
never cut at three).

Open, or not measured by anything here:

- Every figure that rests on the fakeram Liberty (macro timing, macro power, IR drop) is an
  estimate, because the view is typical-only; the sign-off command times it with a 10% derate.
- The kit has no layout for the four macro types, so DRC and LVS treat the nine macros as black
  boxes at their LEF pins, and ASAP7 has no antenna rules.
- Only four antennas are laid out. Three and five antennas are synthesized and simulated; the
  floorplan script refuses five, whose channel between the memory groups would be 16.2 um.
- Hold at FF has 6.9 ps, at the grid memories' data inputs, in both releases.
- Egress holds have limits (`doc/interface.rst`, section Holding egress): a hold of more than
  128 cycles during output 0 leaves a gap of about one slot inside the antenna-symbol, and at five
  antennas in the compressed case about 50 cycles of hold lose an antenna-symbol.
- At three antennas late NR REs can cost output 2. With the next symbol at full rate from
  t0 + 5,200, NR waits of I0 and I1 of about 470 cycles in all, or a late I2, make output 2
  complete past its start limit, and it is abandoned unsent (runs nr_late and nr_trickle at three
  antennas; `doc/interface.rst`, section Flow control; DR35). No frame is dropped.
- The ECO copied whole fan-in cones, so 135 of its 204 cells repeat logic that release 1.0 already
  has (the budget-load and NR-wait conditions and a copy of the core reset select, run record
  eco-02).
- Two mutants survive above the bars in release 1.1 (survivors 92 and 107 of run record bench-02,
  which gives why no test at four antennas catches them); survivors 0 and 90 are caught.
- The RTL-against-netlist check rests 120 of its 32,549 compare points on 20,000 random cycles
  rather than a proof (the transform's folded twiddle registers).
- The chip's SDC must restore the `core_rst_n` exception that the timing models leave out
  (`doc/integration.rst`), and the LEF blocks every layer over the outline.

Hand-off views: `views/` holds release 1.0's (`make views-commit`), `views/1.1/` release 1.1's
(`make eco-views-commit`). Their LEF, SDC and scan definitions are equal. The Liberty files
differ at `core_rst_n` by up to 50.1 ps and at `nr_ready` and `eg_valid` by up to 23.8 ps, because
the patch's copy of the core reset select loads `core_rst_n`, and by at most 1.6 ps elsewhere.
Each set belongs to its own layout (`doc/integration.rst`).

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/runs.csv` and `runs/*.rst`.
Release 1.1's figures below are those of run signoff-14 and its own checks, which run signoff-16
gave again from a fresh clone; release 1.0 (runs
signoff-12 and signoff-13, commit ab236f9) gave the same ones except where a row says otherwise.

| Target | Requirement | Measured (release 1.1) | Run |
| --- | --- | --- | --- |
| Core clock | 1,125 MHz (888.8 ps) at SS, 0.63 V, 100 C; 27 ps setup uncertainty | setup slack +37.7 ps (func, SS) | signoff-14 |
| Hold | 8 ps uncertainty, met at FF too | hold slack +6.9 ps (func and shift, FF) | signoff-14 |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup uncertainty | met (included in the slack above) | signoff-14 |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +675.6 ps | signoff-14 |
| Port budgets | LTE 355 ps, NR 445 ps both ways, egress 355 ps, AHB and strobe 45% | met; port-register skew 13.0 ps | signoff-14 |
| Outline | 1.2:1 tall, 53% starting utilization, die at most 52,000 um² | die 204.4 x 244.4 um (49,943 um²), 53.00% at the start, 56.10% routed (56.07% in 1.0) | signoff-14 |
| Layers | M1 to M7 for signals, M8 and M9 for power | no net above M7, no signal on M8 or M9 | signoff-14 |
| Static IR | at most 3% per rail | VDD 1.01%, VSS 0.56% (estimate) | signoff-14 |
| SLVT share | at most 32% of cells | 4.0% | signoff-14, `slvt_share` |
| Idle power | standard cells at most 15% of burst | 9.7% (3.27 of 33.77 mW) | signoff-14, `idle-power` |
| Clock gating | at least 90% of flops behind clock gates | 95.7% (10,085 of 10,536) | signoff-14, `clock_gate_share` |
| Fanout | no transform flop drives more than 32 loads after placement | 0 of 6,574 over 32 | signoff-14, `fanout_check` |
| Throughput | at most 3,200 cycles per antenna-symbol | 1,156 cycles (1,150 at three antennas, 2,060 at five) | signoff-14, `make eco-bench-antennas` |
| Latency | constant, at most 1,024 x (antennas + 2) + 256 cycles | 6,198 at four antennas, equal in every run; 5,174 at three, 7,222 at five | signoff-14, `make eco-bench-antennas` |
| No lost antenna-symbol within the deframer's rules | none lost | none dropped in any run that keeps the stream contracts, runs compressed and nr_trickle included; at three antennas late NR can cost output 2 (open list) | signoff-14, `make eco-bench-antennas` |
| Antenna count | 3 to 5 accepted | 3, 4 and 5 build and pass the bench | `make lint-antennas`, `make eco-bench-antennas` |
| Size | about 50,000 placed cells (estimate), nine SRAM macros | 37,717 cells from synthesis, 46,572 placed (1.0: 37,766 and 46,417), nine macros | signoff-14 |
| DRC, LVS, routing | no class of error beyond a stock block's | pass; 0 router violations, opens or shorts | signoff-14 |
| Power | (activity of the workload run) | 48.7 mW (estimate) | signoff-14 |

| ECO of release 1.1 | Goal | Measured | Run |
| --- | --- | --- | --- |
| Cells of release 1.0 moved | 0 | 0 | signoff-14 (`frozen`, `goals`) |
| Cells added | at most 218 | 204 (49 swept, 0 resized) | signoff-14 |
| Nets rerouted | at most 538 | 414 | signoff-14 |
| Ports, pins, pin order, outline, placement, clock tree kept | unchanged | unchanged, the 49 swept cells aside | signoff-14 (`frozen`) |

| Verification | Result | Run |
| --- | --- | --- |
| Bench, 12 runs against the model, on RTL and both netlists | pass | signoff-14 |
| Run nr_trickle at three, four and five antennas | pass on release 1.1, fails on release 1.0 | signoff-14 (four antennas, in mutants), `make eco-bench-antennas`, `make eco-trickle-v1.0`, bench-02 |
| Bench at three and five antennas, 12 runs each | pass | `make eco-bench-antennas`, bench-02 |
| Coverage | 99.2% of lines, 98.6% of branches | signoff-14 |
| Mutants | 30 of 30, and 18 of 20 in control (1.0: 29 and 17) | signoff-14, bench-02 |
| Equivalence, final netlist against the resynthesized patched RTL, and against that RTL | proved, 120 of 32,549 points of the RTL check by random cycles | signoff-14 |
| Clock-domain crossings | 10 of 10 listed and of their scheme | signoff-14 |
| Scan shift through all 8 chains (10,521 flops) | pass | signoff-14 |
| Four-state reset: no control output unknown | pass | signoff-14 |
| Hand-off views: SDC alone, models against the flat netlist, LEF against the DEF | pass | signoff-14, `make eco-views` |
| Model SQNR, forward at -20 dBFS | 63.8 dB | `make model-check` |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the sign-off command's
lock, design and bench checks (and mutants and coverage), the bench at three and five antennas,
then the flow through global placement with its checks, the equivalence of that netlist with the
RTL, and the early sign-off of the placed design. For release 1.1 it adds the same function checks
under `signoff/dssm_nr_trickle.toml` on the patched copy, the patched bench at three and five
antennas with run nr_trickle, and run nr_trickle on release 1.0's RTL, which must fail.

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
| `make signoff` | both releases from a clean checkout: `signoff-1.0`, then `eco-signoff` |
| `make signoff-1.0` | release 1.0: every stage to GDS and the views, the whole sign-off and the project's own checks |
| `make eco-src`, `eco-synth`, `eco-sim TEST=nr_trickle`, `eco-bench-antennas` | release 1.1's patched copy of the sources, its synthesis and its bench |
| `make eco-final`, `eco-views`, `eco-checks` | the ECO stages on release 1.0's routed layout, the views of the result and the project's own checks on it |
| `make eco-signoff`, `eco-views-commit` | release 1.1's whole sign-off with the project's own checks; its text views into `views/1.1/` |
| `make eco-trickle-v1.0` | run nr_trickle on release 1.0's RTL at three, four and five antennas, where it must fail |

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair, final and view stages, and the ECO stages of release 1.1 (`eco_*.tcl`) |
| `eco/` | release 1.1's patches to the RTL and the testbench, its design description and make rules |
| `scripts/` | the project's own checks, the twiddle table generator, the GDS streamer |
| `tools/` | everything specific to the four tools |
| `signoff/` | sign-off configurations of both releases, the specification's limits, open items |
| `views/` | the text views handed to chip integration, release 1.0's as `make views-commit` wrote them and release 1.1's in `views/1.1/` |
| `doc/` | specification, interface specification, review table, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

The specification (`doc/spec.rst`) starts with the design, then numerics, schedule and budgets,
memories, clocks, resets, scan and floorplan. Everything seen at the ports and registers is in
`doc/interface.rst`, and what a chip team needs is in `doc/integration.rst`.
