include = "signoff/dssm_a5.limits.toml"
design = "a5/design.json"

[vars]
layout = "6_final"

[files]
synth = "build/a5/synth/dssm_a5.v"
def = "build/a5/flow/$layout.def"
gds = "build/a5/flow/$layout.gds"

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

# hand-off views, as committed by make a5-views-commit, against those of this layout
[[rebuilt]]
committed = "views/1.4/dssm_a5.lef"
built = "build/a5/views/dssm_a5.lef"

[[rebuilt]]
committed = "views/1.4/dssm_a5_*.lib"
built = "build/a5/views/dssm_a5_*.lib"

[[rebuilt]]
committed = "views/1.4/dssm_a5_*.sdc"
built = "build/a5/views/dssm_a5_*.sdc"

[[rebuilt]]
committed = "views/1.4/dssm_a5.scandef"
built = "build/a5/views/dssm_a5.scandef"

# release 1.1's run of NR REs that trickle in and the runs of release 1.4's two repairs, beside the
# twelve runs of the design's bench
[[extra_bench]]
top = "dssm_tb"
files = ["build/a5/src/model/dssm_model_pkg.sv", "build/a5/src/tb/dssm_bench_pkg.sv", "build/a5/src/tb/dssm_plan_pkg.sv", "build/a5/src/tb/dssm_tb.sv"]
plusargs = ["+test=nr_trickle"]

[[extra_bench]]
top = "dssm_tb"
files = ["build/a5/src/model/dssm_model_pkg.sv", "build/a5/src/tb/dssm_bench_pkg.sv", "build/a5/src/tb/dssm_plan_pkg.sv", "build/a5/src/tb/dssm_tb.sv"]
plusargs = ["+test=nr_pause"]

[[extra_bench]]
top = "dssm_tb"
files = ["build/a5/src/model/dssm_model_pkg.sv", "build/a5/src/tb/dssm_bench_pkg.sv", "build/a5/src/tb/dssm_plan_pkg.sv", "build/a5/src/tb/dssm_tb.sv"]
plusargs = ["+test=section_order"]

# faults planted in a copy, for the project's own checks. The copy leaves out built files of over
# 1 MB once the project passes 3 GB, so each fault names the built files that its check reads.
[[fault]]
name = "scan_chain_skip"
build = "make a5-make-fault-netlist FAULT=scan THREADS=4"
command = "make a5-make-scan-check THREADS=4"
says = "FAIL: scan shift"
needs = ["build/a5/flow/6_final.v", "build/a5/flow/6_final.def"]

[[fault]]
name = "reset_port_open"
build = "make a5-make-fault-netlist FAULT=reset THREADS=4"
command = "make a5-make-reset-x-check THREADS=4"
says = "unknown values on control outputs after reset"
needs = ["build/a5/flow/6_final.v", "build/a5/flow/6_final.def"]

[[fault]]
name = "antenna_memory_turned"
build = "sed -i -E '/^ *- [^ ]*u_sample0[^ ]* fakeram7_2048x39 /{s/\\) (N|FN|FS|W|FW|E|FE) ;/) S ;/;t;s/\\) S ;/) N ;/}' build/a5/flow/6_final.def"
command = "make a5-make-floorplan-check THREADS=4"
says = "floorplan or scan faults"
needs = ["build/a5/flow/6_final.def", "build/a5/flow/2_1_floorplan.def"]

[[fault]]
name = "handoff_sdc_uncertainty"
build = "sed -i -E 's/^(set_clock_uncertainty -setup )[0-9.]+( core_clk)$/\\10.0000\\2/' build/a5/views/dssm_a5_func.sdc"
command = "make a5-make-sdc-check THREADS=4"
says = "FAIL: func SS setup"
needs = ["build/a5/views/dssm_a5.gds", "build/a5/views/dssm_a5.lef", "build/a5/views/dssm_a5_SS.lib", "build/a5/views/dssm_a5_FF.lib", "build/a5/views/dssm_a5_SS.spef", "build/a5/views/dssm_a5_FF.spef", "build/a5/views/dssm_a5.v", "build/a5/views/dssm_a5_func.sdc", "build/a5/views/dssm_a5_shift.sdc", "build/a5/views/dssm_a5.scandef"]

[[fault]]
name = "lef_without_m8"
build = "sed -i '/^  OBS/,/^  END/{/LAYER M8 ;/{N;d}}' build/a5/views/dssm_a5.lef"
command = "make a5-make-lef-check THREADS=4"
says = "supply shapes on M8 lie outside"
needs = ["build/a5/flow/6_final.def", "build/a5/views/dssm_a5.lef"]

[[fault]]
name = "model_arcs_unset"
build = "cp build/a5/views/model/dssm_a5_SS.lib build/a5/views/dssm_a5_SS.lib"
command = "make a5-make-arc-check THREADS=4"
says = "differ by more than 0.5 ps"
needs = ["build/a5/views/dssm_a5.gds", "build/a5/views/dssm_a5.lef", "build/a5/views/dssm_a5_SS.lib", "build/a5/views/dssm_a5_FF.lib", "build/a5/views/dssm_a5_SS.spef", "build/a5/views/dssm_a5_FF.spef", "build/a5/views/dssm_a5.v", "build/a5/views/dssm_a5_func.sdc", "build/a5/views/dssm_a5_shift.sdc", "build/a5/views/dssm_a5.scandef", "build/a5/views/model/dssm_a5_SS.lib", "build/a5/views/model/dssm_a5_FF.lib"]
