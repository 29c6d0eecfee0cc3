# Linnet-DSSM

Linnet-DSSM merges one radio unit's downlink LTE and NR traffic on a common 10 MHz carrier.
LTE samples from the CPRI deframer go through a 1024-point radix-2² single-path delay feedback
transform to a grid, NR resource elements replace LTE ones wherever NR owns them, and the
inverse transform returns time-domain samples to the CPRI framer. One pipeline does both
transforms for three to five antennas. Two levels are hardened flat on ASAP7 at 1,125 MHz: `dssm`
at four antennas, with nine SRAM macros and about 46,500 placed cells, and the derivative
`dssm_a5` at five antennas, with ten SRAM macros and about 46,500 placed cells in a larger outline.
The roles of the 2048-word memories depart from the requirements' list, for the reasons given in
the [specification](doc/spec.rst), section Memories.

<img src="doc/images/layout_r14.png" alt="routed layout of dssm, release 1.4" width="400">

The routed layout of `dssm` in release 1.4, signed off in run signoff-26 (`make
r14-readme-image`). The five tall memories stand on the south edge: the sample memories
`u_sample0` and `u_sample1` in the west beside the ingress logic, the grid memories `u_grid0` to
`u_grid2` in the east toward egress, and the pipeline input between the two groups. The
delay-line memories and the transform lie in the strip above them.

## Levels and releases

Release 1.4 is the current release of both levels. It repairs two faults of the NR path of
releases 1.1 and 1.2: a frame that waited for NR while the LTE stream paused was held until the
stream resumed, and a section for a lower antenna counted in NR_STALE instead of NR_FORMAT. Each
level is laid out again from its sources in the core and pins of the release it replaces, so its
LEF is that release's, byte for byte. `dssm` is signed off with SIGNOFF PASS (run signoff-26),
and `dssm_a5` also (run signoff-27). Releases 1.0 and 1.1 are signed off and still built, because release
1.3's drop-in checks read release 1.1's layout. Release 1.2 was signed off and last built at
commit f4b4eeb (`make a5-layout` there); its views stay in `views/dssm_a5/`. Release 1.3 is laid
out and meets its power goal, 45.46 mW against 46.0 mW, but is not signed off (run signoff-24),
and it keeps release 1.1's function, without the repairs of release 1.4. How each release was
built and signed off is in the [release notes](doc/release_notes.rst).

| Release | Level | Configuration | Built from | Views | Signing runs | Layout built at |
| --- | --- | --- | --- | --- | --- | --- |
| 1.4 | `dssm` | `signoff/dssm_r14.toml` | `rtl/` with `eco/rtl.patch` and `r14/`, in release 1.1's core and pins (`make r14-layout`) | `views/1.4/dssm.*` | signoff-26 at 4f765eb (signoff-25 failed only on a pattern of the configuration), release-1.4 at aa1a073 | 6c72017 |
| 1.4 | `dssm_a5` | `signoff/dssm_a5.toml` | `rtl/` with `eco/rtl.patch`, `r14/` and `a5/` at five antennas, in release 1.2's core and pins (`make a5-layout`) | `views/1.4/dssm_a5.*` | signoff-27 at 30ca2c6, release-1.4 at 6c5e0ca | 77e4746 |
| 1.3, not signed off | `dssm` | `signoff/dssm_lp.toml` | `rtl/` with the patches of `eco/` and `lp/`, in release 1.1's outline and pins (`make lp-views`) | `views/1.3/` (d632fab) | signoff-24 at 80bac9b: SIGNOFF OPEN, equiv, constrained and one fault on `signoff/pending`; earlier layouts in signoff-20, -21 and -23; lp-retry-01: the fault passes and its row is removed, equiv and constrained still fail; signoff-28 at db2d6d3: SIGNOFF FAIL on faults run before the views' digest existed, which passed on their own afterwards | 649bb83 (lp-route-02, layout 12) |
| 1.2, replaced by 1.4 | `dssm_a5` | `signoff/dssm_a5.toml` at f4b4eeb | `rtl/` with `eco/rtl.patch` and `a5/` at five antennas (`make a5-layout` at f4b4eeb) | `views/dssm_a5/` | signoff-17 at c5fde99, release-1.2 at eada0a6, again signoff-19 and signoff-23 | 9b7222d |
| 1.1, replaced by 1.4 | `dssm` | `signoff/dssm_nr_trickle.toml` | release 1.0's routed layout with the ECO of `eco/` (`make eco-final`) | `views/1.1/` | signoff-14 at 02d3dab, release-1.1 at b3d17f6, again signoff-16, -19 and -23 | 4d92ec0 (eco-02) |
| 1.0 | `dssm` | `signoff/dssm.toml` | `rtl/` and the flow scripts (`make final`) | `views/` | signoff-13 and release-1.0 at ab236f9, again signoff-16, -19 and -23 | ab236f9 |

Run signoff-23, `make signoff` from a clean clone of commit 5e37888 with an empty HOME (119
minutes at 8 threads), gave SIGNOFF PASS for releases 1.0, 1.1 and 1.2 with every own check
passing, rebuilt byte for byte, and SIGNOFF OPEN for release 1.3 at its layout of that commit
(layout 9). On this machine the flow of commit a8f0266 rebuilt release 1.1's text views equal to
`views/1.1/`. `make signoff` with release 1.4 in it was not run from a clean clone; its levels
were signed off in the working copy (runs signoff-26 and signoff-27) and passed the release bars
(run release-1.4). `signoff/pending` holds two rows of release 1.3 and one of its early run.

## Targets and results

Figures name the run that produced them, and runs are recorded in `runs/runs.csv` and
`runs/*.rst`. The `dssm` column is release 1.4, run signoff-26 at commit 4f765eb, and the
`dssm_a5` column release 1.4, run signoff-27 at commit 30ca2c6, each with the project's own checks
on the same layout. Releases 1.1 and 1.2 (runs signoff-14 and signoff-17) are described in the
release notes. The release 1.3 column is run signoff-24 on layout 12 of run lp-route-02 (commit
649bb83), with the project's own checks of the same run, except the fanout row, which is run
signoff-20's on layout 5 of run lp-route-01, and the throughput, latency and lost-symbol rows,
whose RTL and bench are the same in both.

| Target | Requirement | `dssm` 1.4 (signoff-26) | `dssm_a5` 1.4 (signoff-27) | `dssm` release 1.3 (signoff-24) |
| --- | --- | --- | --- | --- |
| Core clock | 1,125 MHz (888.8 ps) at SS, 0.63 V, 100 C, with 27 ps setup uncertainty | setup slack +51.8 ps (func, SS) | +40.9 ps | +53.1 ps |
| Hold | 8 ps uncertainty, met at FF too | hold slack +7.1 ps (FF) | +9.8 ps | +12.2 ps (goal at least +6 ps) |
| Fabric clock | 400 MHz, asynchronous, 75 ps setup uncertainty | met | met | met |
| Modes | functional, and scan shift at 100 MHz | both timed at SS, TT and FF, shift setup +678.3 ps | shift setup +685.1 ps | both timed, shift setup +675.7 ps |
| Port budgets | LTE 355 ps, NR 445 ps both ways, egress 355 ps, AHB and strobe 45% | met, port-register skew 13.1 ps | met, 11.2 ps | met, port-register skew 13.2 ps; 159 of 878 arcs at SS and 99 at FF over release 1.1's by more than 5 ps (lp-route-02, layout 12) |
| Outline | 1.2:1 tall, 53% starting utilization, die at most 52,000 um² (`dssm`), 59,000 um² (`dssm_a5`) | release 1.1's die and pins, 204.4 x 244.4 um (49,943 um²), 53.02% at the start, 56.03% routed | release 1.2's die and pins, 217.6 x 260.3 um (56,642 um²), 53.02% at the start, 55.85% routed | release 1.1's die and pins, 53.22% at the start |
| Layers | M1 to M7 for signals, M8 and M9 for power | no net above M7, no signal on M8 or M9 | the same | the same |
| Static IR | at most 3% per rail (the block's share 1.5%) | VDD 1.04%, VSS 0.55% (estimate) | VDD 0.71%, VSS 0.80% (estimate) | VDD 0.95%, VSS 0.52% (estimate) |
| SLVT share | at most 32% of cells | 3.6% (`slvt_share`) | 2.8% | 3.8% |
| Idle power | standard cells at most 15% of burst | 9.3% (3.14 of 33.57 mW, `idle-power`) | 9.3% (3.09 of 33.37 mW) | 11.9% (3.63 of 30.40 mW) |
| Clock gating | at least 90% of flops behind clock gates | 95.7% (10,099 of 10,550, `clock_gate_share`) | 95.7% (10,259 of 10,720) | 95.8% (10,207 of 10,658) |
| Fanout | no transform flop drives more than 32 loads after placement | 0 of 6,574 over 32 (`fanout_check`) | 0 of 6,574 | 0 of 6,632 over 32 |
| Throughput | at most 3,200 cycles per antenna-symbol | 1,156 cycles | 2,060 cycles (once a symbol) | 1,156 cycles |
| Latency | constant, at most 1,024 x (antennas + 2) + 256 cycles | 6,198 (bound 6,400), equal in every run | 7,222 (bound 7,424), equal in every run | 6,198, equal in every run |
| No lost antenna-symbol within the deframer's rules | none lost | none dropped in any run that keeps the stream contracts. At three antennas late NR can cost output 2 when the next symbol comes at full rate (Open items) | none dropped, the compressed case at the earliest strobes and its margins included | none dropped in any run of the twelve (lp-rtl-01) |
| Antenna count | 3 to 5 accepted | 3, 4 and 5 build and pass the bench (`make lint-antennas`, `make r14-bench-antennas`) | built and laid out at 5 | built at 4 |
| Size | about 50,000 placed cells (estimate), 51,000 planned at five | 37,780 cells from synthesis, 45,991 placed, nine macros | 38,126 from synthesis, 47,996 placed, ten macros | 37,414 from synthesis, 44,899 cells in the SLVT check's count with the 416 spares, nine macros |
| DRC, LVS, routing | no class of error beyond a stock block's | pass, 0 router violations, opens or shorts | the same | pass |
| Power | (activity of the workload run) | 48.5 mW (48.48, estimate) | 55.7 mW (55.67, estimate) | 45.5 mW (45.463, estimate, goal at most 46.0 mW) |

| ECO of release 1.1 | Goal | Measured | Run |
| --- | --- | --- | --- | --- |
| Cells of release 1.0 moved | 0 | 0 | signoff-14 (`frozen`, `goals`) |
| Cells added | at most 218 | 204 (49 swept, 0 resized) | signoff-14 |
| Nets rerouted | at most 538 | 414 | signoff-14 |
| Ports, pins, pin order, outline, placement, clock tree kept | unchanged | unchanged, the 49 swept cells aside | signoff-14 (`frozen`) |

| Verification | `dssm` 1.4 | `dssm_a5` 1.4 | release 1.3 |
| --- | --- | --- | --- |
| Bench, 12 runs against the model, on RTL and both netlists | pass (signoff-26) | pass, run compressed with the earliest strobes and the margins (signoff-27) | pass, and nr_trickle (signoff-20) |
| Runs nr_trickle, nr_pause and section_order | pass at three, four and five antennas; nr_pause and section_order fail on release 1.1 (`make r14-v1.1`, r14-01) | pass (signoff-27, beside the twelve runs) | nr_trickle passes at four antennas (signoff-20); the other two are not run, since release 1.3 has release 1.1's function |
| Coverage | 99.2% of lines, 98.6% of branches | 99.2%, 98.8% | 99.2%, 98.7% (signoff-20) |
| Mutants | 30 of 30, 18 of 20 in control | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 (signoff-20) |
| Equivalence, final netlist against the resynthesized RTL, and against the RTL | proved, 120 of 10,686 register next states by random cycles | proved, 120 of 10,857 register next states by random cycles | against the RTL proved, 144 of 32,747 points by random cycles; against synthesis 24 spare flip-flops undecided (open, `tool:`), proved by the equivalence checker (`make lp-make-final-equivalence`) |
| Clock-domain crossings | 10 of 10 listed and of their scheme | the same | 10 of 10 |
| Scan shift through all 8 chains | pass (10,535 flops) | pass (10,705 flops) | pass (10,643 flops, 64 spares among them) |
| Four-state reset: no control output unknown | pass | pass | pass |
| Hand-off views: SDC alone, models against the flat netlist, LEF against the DEF | pass (`make r14-views`, `make r14-make-sdc-check`) | pass (`make a5-views`, `make a5-make-sdc-check`) | models and LEF pass (signoff-24); SDC check passes (lp-retry-01) |
| Model SQNR, forward at -20 dBFS | 63.8 dB (`make model-check`) | the same model | the same model |

## Open items

Each item is described with its reasons in the [release notes](doc/release_notes.rst), section
Open items.

- Release 1.3 (`dssm_lp`) is not signed off: 159 port arcs at SS and 99 at FF miss the drop-in rule (lp-route-02), and equiv and constrained are open in `signoff/pending` with a 'tool:' reason and a check of the project standing in (SIGNOFF OPEN, signoff-24; tried again with sign-off command 1.6d in lp-retry-01). Its SDC check and faults pass again since the SDC check compares in the router's timer (lp-retry-01); its whole sign-off (signoff-28) failed only on two faults whose clean runs met views built before the views' digest rule, and the faults check passed on its own after `make lp-views`; `--release` was not run.
- `make signoff` from a clean clone (signoff-23) ends with status 2 on release 1.3's own checks, and ran release 1.3 at layout 9; layout 12 went through the whole sign-off in the working copy (signoff-24, SIGNOFF OPEN). `make signoff` with release 1.4 in it has not been run from a clean clone; both levels of release 1.4 passed the release bars in the working copy (run release-1.4).
- Release 1.3 keeps release 1.1's function, so it still has the two faults that release 1.4 repairs.
- The interface specification gives no outcome for a section of a frame's own antenna that follows a section header with a format error for a higher antenna, and no bench run sends one.
- Macro timing, macro power and IR drop are estimates, because the fakeram Liberty is typical-only.
- The macros are black boxes in DRC and LVS, and ASAP7 has no antenna rules.
- Hold at FF is +7.1 ps in `dssm` (signoff-26) and +9.8 ps in `dssm_a5` (signoff-27).
- Egress holds have limits, which are tighter at five antennas.
- At three antennas late NR REs can cost output 2 when the next symbol comes at full rate from t0 + 5,200, although no frame is dropped.
- Run contract_breach is timed for `dssm` at four antennas and for `dssm_a5`, and fails at three and five antennas of `dssm` (r14-01).
- At five antennas a drop of I2 or I3 under a contract breach can still cost outputs 1 and 2.
- 135 of the 204 cells that release 1.1's ECO added repeat logic that release 1.0 already has (eco-02).
- Two mutants survive above the bars at every level; for release 1.3 a project check catches one (`make lp-flags-check`), and the other is reachable only through a sequencer double start outside the stream contracts (review table, DR73).
- 120 compare points of the RTL-against-netlist check rest on random cycles (signoff-14, signoff-17).
- The chip's SDC must restore the `core_rst_n` exception, and the LEF blocks every layer over the outline.
- Run nr_trickle and the three-antenna bench do not count at a release.

## Building and testing

The test command is `make ci`, which CI calls through `.ci/run`. It runs the sign-off command's
lock, design and bench checks (and mutants and coverage), the bench at three antennas, then the
flow through global placement with its checks (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies), the equivalence of that netlist with the RTL, and the early
sign-off of the placed design. For release 1.1 it adds the same function checks under
`signoff/dssm_nr_trickle.toml` on the patched copy, the patched bench at three antennas with run
nr_trickle, and run nr_trickle on release 1.0's RTL, which must fail. For release 1.4 of `dssm`
it adds the same function checks under `signoff/dssm_r14.toml`, the bench at three antennas with
runs nr_trickle, nr_pause and section_order, those two runs on release 1.1's RTL, where they must
fail, and the flow through global placement with its checks, equivalence and early sign-off
(`make r14-ci`). For `dssm_a5` it adds the
function checks under `signoff/dssm_a5.toml` and the derivative's flow through global placement
with the same checks, equivalence and early sign-off (`make a5-ci`). The parts share no output
folder, so `.ci/run` runs three at a time (`make -k -j 3 --output-sync=target ci THREADS=5`). On
a clean clone with nothing else running, CI passed in 12 min 54 s (run ci-01, the tree of commit
5515284).

On a clean clone with nothing else running, CI passed in 10 min 40 s with release 1.3's checks
in it (run ci-03, commit e6c4457), and in 10 min 18 s at commit 5436cf1 (run ci-05); run ci-04
took 11 min 55 s beside a `make signoff` run. For release 1.3 `make ci` adds `make lp-ci`: the function checks under `signoff/dssm_lp.toml`
with mutants and coverage, the flow through global placement with the spares stitched, its
checks, equivalence and early sign-off, the count of delay-line advances and the owner-flag
lookups. `make signoff` rebuilds and signs off release 1.0, release 1.1, release 1.4 of both
levels (`make r14-signoff`, `make a5-signoff`) and release 1.3 (`make lp-signoff`) from a clean
checkout. CI with release 1.4's checks: run ci-06, a clean clone of commit 30ca2c6 with an empty HOME, passed in 77 min 57 s at two parts of three threads beside the derivative's whole sign-off at 8, and run ci-07, a clean clone of commit 6c5e0ca, passed in 73 min 0 s the same way beside the release runs at 8 threads, so neither time is that of CI alone.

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
| `make signoff` | every level from a clean checkout: `signoff-1.0`, `eco-signoff`, `r14-signoff`, `a5-signoff`, then `lp-signoff` |
| `make signoff-1.0` | release 1.0: every stage to GDS and the views, the whole sign-off and the project's own checks |
| `make eco-src`, `eco-synth`, `eco-sim TEST=nr_trickle`, `eco-bench-antennas` | release 1.1's patched copy of the sources, its synthesis and its bench |
| `make eco-final`, `eco-views`, `eco-checks` | the ECO stages on release 1.0's routed layout, the views of the result and the project's own checks on it |
| `make eco-signoff`, `eco-views-commit` | release 1.1's whole sign-off with the project's own checks, and its text views into `views/1.1/` |
| `make eco-trickle-v1.0` | run nr_trickle on release 1.0's RTL at three, four and five antennas, where it must fail |
| `make eco-path-slack` | the worst setup at SS and hold at FF through the cells that release 1.1's ECO added |
| `make r14-src`, `r14-synth`, `r14-sim TEST=nr_pause`, `r14-bench`, `r14-bench-antennas` | release 1.4's copy of the sources, its synthesis, one bench run, the sign-off command's function checks, and the bench at three and five antennas |
| `make r14-layout`, `r14-views`, `r14-views-commit`, `r14-signoff`, `r14-ci` | release 1.4's stages to GDS in release 1.1's core and pins, its views, its text views into `views/1.4/`, its whole sign-off with the project's own checks, and its CI checks |
| `make r14-v1.1` | runs nr_pause and section_order on release 1.1's RTL at three, four and five antennas, where they must fail |
| `make r14-make-TARGET` | any target on release 1.4's folder, for example `r14-make-scan-check` |
| `make a5-src`, `a5-synth`, `a5-sim TEST=compressed`, `a5-bench` | the derivative's copy of the sources, its synthesis, one bench run, and the sign-off command's function checks |
| `make a5-layout`, `a5-views`, `a5-views-commit` | the derivative's stages to GDS in release 1.2's core and pins, its hand-off views, and its text views into `views/1.4/` |
| `make a5-signoff`, `a5-ci` | the derivative's whole sign-off with the project's own checks, and its CI checks |
| `make a5-make-TARGET` | any of the targets above on the derivative's folder, for example `a5-make-scan-check` or `a5-make-macro-inputs` |
| `make lp-src`, `lp-synth`, `lp-sim TEST=workload`, `lp-bench` | release 1.3's copy of the sources, its synthesis, one bench run, and the sign-off command's function checks |
| `make lp-views`, `lp-views-commit`, `lp-signoff`, `lp-ci` | release 1.3's stages to GDS and its views, its text views into `views/1.3/`, its whole sign-off with the project's own checks, and its CI checks |
| `make lp-drop-in`, `lp-spare-timing`, `lp-advance-check`, `lp-register-changes-run`, `lp-port-tables` | the comparison with release 1.1's models and clock arrival, the scan shift timing of the spares, the advance count, the registers whose next state differs from release 1.1, and the tables of release 1.1's port cells and arrivals |
| `make power-estimate`, `power-groups` | the workload power of one layout stage, and a power check's table by unit and kind of cell |
| `make lp-make-TARGET` | any of the targets above on release 1.3's folder |

`THREADS` (default 8) pins the thread count of every tool, so that runs repeat exactly. Build
products go to `build/`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges the
design. A level or release counts as signed off only when it reports SIGNOFF PASS. Synthesis, the
router, the simulator and the equivalence checker are named with their versions and the steps
they run in [tools/README.rst](tools/README.rst), and everything specific to them stays in
`tools/`. Open tools run the project's own checks, the pictures, the GDS stream and what the
sign-off command calls. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`), and none of its files is copied here.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model and its floating-point check |
| `tb/` | top-level testbench, netlist benches, models of the macros and of three cells for our own simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair, final and view stages, and the ECO stages of release 1.1 (`eco_*.tcl`). A level's own settings file is read over `flow/settings.tcl`. |
| `eco/` | release 1.1's patches to the RTL and the testbench, its design description and make rules |
| `r14/` | release 1.4's repairs of the RTL and the testbench, its design description, layout settings (release 1.1's core and pins) and make rules |
| `a5/` | the derivative's patches, design description, layout settings and make rules |
| `lp/` | release 1.3's power patches, design description, layout settings, tables of release 1.1's port cells and arrivals, advance monitor and make rules |
| `scripts/` | the project's own checks, the twiddle table generator, the GDS streamer |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of every level and release, the specification's limits, open sign-off items (`signoff/pending`) |
| `views/` | the text views handed to chip integration, release 1.0's as `make views-commit` wrote them, release 1.1's in `views/1.1/`, release 1.2's (`dssm_a5`) in `views/dssm_a5/`, release 1.3's in `views/1.3/`, and release 1.4's of both levels in `views/1.4/` |
| `doc/` | specification, interface specification, review table, integration notes, release notes |
| `runs/` | the runs table and a record of each run that decided something |

The [specification](doc/spec.rst) starts with the design, then numerics, schedule and budgets,
memories, clocks, resets, scan and floorplan, and ends with the five-antenna derivative.
Everything seen at the ports and registers is in the
[interface specification](doc/interface.rst), and what a chip team needs is in the
[integration notes](doc/integration.rst).
