include = "signoff/dssm.limits.toml"
design = "r14/design.json"

# Release 1.4: the sources of release 1.1 with the NR deadline and section order repairs of
# r14/rtl.patch, laid out from the sources in build/r14 by the stage scripts of release 1.0.

[vars]
layout = "6_final"

[files]
synth = "build/r14/synth/dssm.v"
def = "build/r14/flow/$layout.def"
gds = "build/r14/flow/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# structures the interfaces leave unused
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are word aligned and only word transfers are taken, so the byte lanes of the address are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes sequential and non-sequential transfers alike and needs only htrans[1] to tell a transfer from idle"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field is wider than 16 bits (the collision threshold is the widest)"

[[allow]]
what = "unread_input"
names = ["nr_data[59]"]
reason = "bit 59 is zero in the message header, the section header and every data beat, and zero bits are not checked"

[[allow]]
what = "constant_output"
names = ["eg_antenna[2]"]
reason = "the antenna tag is three bits wide at the port, and with four antennas its top bit is always 0"

# register block crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.config_req", "u_regs.u_ahb.snapshot_req"]
to = ["u_regs.u_sync_config_req.stage1", "u_regs.u_sync_snapshot_req.stage1"]
reason = "configuration and snapshot requests from the bus side, each a level held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.config_ack", "u_regs.u_core.snapshot_ack"]
to = ["u_regs.u_sync_config_ack.stage1", "u_regs.u_sync_snapshot_ack.stage1"]
reason = "acknowledges of the two handshakes, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.cfg_valid", "u_regs.u_core.core_in_reset"]
to = ["u_regs.u_sync_config_loaded.stage1", "u_regs.u_sync_core_reset.stage1"]
reason = "status bits read over the bus: configuration loaded and core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.config_hold"]
to = ["u_regs.u_core.cfg_nr_shift", "u_regs.u_core.cfg_cell_id", "u_regs.u_core.cfg_crs_ports", "u_regs.u_core.cfg_control_symbols", "u_regs.u_core.cfg_mbsfn_subframes", "u_regs.u_core.cfg_threshold"]
reason = "the committed set is held from the request until the acknowledge, and the core loads it behind a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.snapshot_index"]
to = ["u_regs.u_core.select"]
reason = "the counter index is held with the snapshot request, and the core takes it only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot"]
to = ["u_regs.u_ahb.snapshot_value"]
reason = "the snapshot register is loaded on the core edge at which the acknowledge rises and held until the next request, and the bus side loads it into its read register only in the cycle in which it sees the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "core_rst_n is asserted and released at any time and passes through two plain flops on core_clk, so the core reset and the port gating change only at core_clk edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode hands core_rst_n straight to the scan flops, so the core reset is controlled from the pin in test"

# release 1.1's ports, pin shapes, pin order and outline, so that release 1.4 takes its place
[frozen]
start = "build/eco/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.1 in a chip without a change of footprint or pins; the layout inside is new"

# release 1.1's M8 and M9 mesh, which the frozen table does not see, through its committed LEF
[[rebuilt]]
committed = "views/1.1/dssm.lef"
built = "build/r14/views/dssm.lef"

# hand-off views of release 1.4, as committed by make r14-views-commit, against those of this layout
[[rebuilt]]
committed = "views/1.4/dssm.lef"
built = "build/r14/views/dssm.lef"

[[rebuilt]]
committed = "views/1.4/dssm_SS.lib"
built = "build/r14/views/dssm_SS.lib"

[[rebuilt]]
committed = "views/1.4/dssm_FF.lib"
built = "build/r14/views/dssm_FF.lib"

[[rebuilt]]
committed = "views/1.4/dssm_func.sdc"
built = "build/r14/views/dssm_func.sdc"

[[rebuilt]]
committed = "views/1.4/dssm_shift.sdc"
built = "build/r14/views/dssm_shift.sdc"

[[rebuilt]]
committed = "views/1.4/dssm.scandef"
built = "build/r14/views/dssm.scandef"

# faults planted in a copy, for the project's own checks. The copy leaves out built files of over
# 1 MB once the project passes 3 GB, so each fault names the built files that its check reads.
[[fault]]
name = "scan_chain_skip"
build = "make r14-make-fault-netlist FAULT=scan THREADS=4"
command = "make r14-make-scan-check THREADS=4"
says = "FAIL: scan shift"
needs = ["build/r14/flow/6_final.v", "build/r14/flow/6_final.def"]

[[fault]]
name = "reset_port_open"
build = "make r14-make-fault-netlist FAULT=reset THREADS=4"
command = "make r14-make-reset-x-check THREADS=4"
says = "unknown values on control outputs after reset"
needs = ["build/r14/flow/6_final.v", "build/r14/flow/6_final.def"]

[[fault]]
name = "antenna_memory_turned"
build = "sed -i -E '/^ *- [^ ]*u_sample0[^ ]* fakeram7_2048x39 /{s/\\) (N|FN|FS|W|FW|E|FE) ;/) S ;/;t;s/\\) S ;/) N ;/}' build/r14/flow/6_final.def"
command = "make r14-make-floorplan-check THREADS=4"
says = "floorplan or scan faults"
needs = ["build/r14/flow/6_final.def", "build/r14/flow/2_1_floorplan.def"]

[[fault]]
name = "handoff_sdc_uncertainty"
build = "sed -i -E 's/^(set_clock_uncertainty -setup )[0-9.]+( core_clk)$/\\10.0000\\2/' build/r14/views/dssm_func.sdc"
command = "make r14-make-sdc-check THREADS=4"
says = "FAIL: func SS setup"
needs = ["build/r14/views/dssm.gds", "build/r14/views/dssm.lef", "build/r14/views/dssm_SS.lib", "build/r14/views/dssm_FF.lib", "build/r14/views/dssm_SS.spef", "build/r14/views/dssm_FF.spef", "build/r14/views/dssm.v", "build/r14/views/dssm_func.sdc", "build/r14/views/dssm_shift.sdc", "build/r14/views/dssm.scandef"]

[[fault]]
name = "lef_without_m8"
build = "sed -i '/^  OBS/,/^  END/{/LAYER M8 ;/{N;d}}' build/r14/views/dssm.lef"
command = "make r14-make-lef-check THREADS=4"
says = "supply shapes on M8 lie outside"
needs = ["build/r14/flow/6_final.def", "build/r14/views/dssm.lef"]

[[fault]]
name = "model_arcs_unset"
build = "cp build/r14/views/model/dssm_SS.lib build/r14/views/dssm_SS.lib"
command = "make r14-make-arc-check THREADS=4"
says = "differ by more than 0.5 ps"
needs = ["build/r14/views/dssm.gds", "build/r14/views/dssm.lef", "build/r14/views/dssm_SS.lib", "build/r14/views/dssm_FF.lib", "build/r14/views/dssm_SS.spef", "build/r14/views/dssm_FF.spef", "build/r14/views/dssm.v", "build/r14/views/dssm_func.sdc", "build/r14/views/dssm_shift.sdc", "build/r14/views/dssm.scandef", "build/r14/views/model/dssm_SS.lib", "build/r14/views/model/dssm_FF.lib"]

# release 1.1's run of NR REs that trickle in and the runs of the two repairs, beside the twelve
# runs of the design's bench
[[extra_bench]]
top = "dssm_tb"
files = ["build/r14/src/model/dssm_model_pkg.sv", "build/r14/src/tb/dssm_bench_pkg.sv", "build/r14/src/tb/dssm_plan_pkg.sv", "build/r14/src/tb/dssm_tb.sv"]
plusargs = ["+test=nr_trickle"]

[[extra_bench]]
top = "dssm_tb"
files = ["build/r14/src/model/dssm_model_pkg.sv", "build/r14/src/tb/dssm_bench_pkg.sv", "build/r14/src/tb/dssm_plan_pkg.sv", "build/r14/src/tb/dssm_tb.sv"]
plusargs = ["+test=nr_pause"]

[[extra_bench]]
top = "dssm_tb"
files = ["build/r14/src/model/dssm_model_pkg.sv", "build/r14/src/tb/dssm_bench_pkg.sv", "build/r14/src/tb/dssm_plan_pkg.sv", "build/r14/src/tb/dssm_tb.sv"]
plusargs = ["+test=section_order"]

# the RTL of release 1.1 under release 1.4's bench, which must fail both runs of the repairs
[[fault]]
name = "release_1_1_rtl_pause"
build = "make r14-src R14_PATCHES=r14/bench.patch"
command = "make r14-sim-run TEST=nr_pause THREADS=4"
says = "BENCH FAIL"

[[fault]]
name = "release_1_1_rtl_section_order"
build = "make r14-src R14_PATCHES=r14/bench.patch"
command = "make r14-sim-run TEST=section_order THREADS=4"
says = "BENCH FAIL"
