include = "signoff/dssm.limits.toml"
design = "eco/design.json"

# Release 1.1: the NR deadline change of eco/rtl.patch, made as an ECO on the routed
# layout of release 1.0 (flow/eco_*.tcl). The function checks read the patched copy of
# the sources in build/eco/src, and the layout checks the ECO's final layout.

[vars]
layout = "6_final"

[files]
synth = "build/eco/synth/dssm.v"
def = "build/eco/flow/$layout.def"
gds = "build/eco/flow/$layout.gds"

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

# hand-off views of release 1.1, as committed by make eco-views-commit, against those of this layout
[[rebuilt]]
committed = "views/1.1/dssm.lef"
built = "build/eco/views/dssm.lef"

[[rebuilt]]
committed = "views/1.1/dssm_*.lib"
built = "build/eco/views/dssm_*.lib"

[[rebuilt]]
committed = "views/1.1/dssm_*.sdc"
built = "build/eco/views/dssm_*.sdc"

[[rebuilt]]
committed = "views/1.1/dssm.scandef"
built = "build/eco/views/dssm.scandef"

# run nr_trickle, which the bench of design.json leaves out (it holds twelve runs)
[[extra_bench]]
top = "dssm_tb"
files = ["build/eco/src/model/dssm_model_pkg.sv", "build/eco/src/tb/dssm_bench_pkg.sv", "build/eco/src/tb/dssm_plan_pkg.sv", "build/eco/src/tb/dssm_tb.sv"]
plusargs = ["+test=nr_trickle"]

# the RTL of release 1.0 under the patched bench, which must fail run nr_trickle
[[fault]]
name = "release_1_0_rtl"
build = "make eco-src ECO_PATCHES=eco/bench.patch"
command = "make eco-sim-run TEST=nr_trickle THREADS=4"
says = "BENCH FAIL"

# the ECO against the routed layout of release 1.0
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # wait counter: its increment and enable, and the full-count decode that the deadline shared
    "_66299_", "_66300_", "_66301_", "_66302_", "_66304_", "_66305_", "_66306_", "_66307_",
    "_66308_", "_66309_", "_66310_", "_66311_", "_66312_", "rebuffer2850",
    # bit 2 of the reserve count, whose load constants drop by the four cycles of the wait
    "_67071_", "_67072_",
    # the deadline condition into nr_deadline and zero_mode, which now also asks for nr_wait
    "_46608_", "_67350_", "_67351_", "_67352_", "_67353_", "_67354_", "_67355_", "_67356_",
    "_67357_", "_67358_", "_67359_", "_67360_", "_67361_", "_67362_", "_67363_", "_67364_",
    "_67365_", "_67366_", "_67367_", "_67368_", "_67369_", "_67370_", "_67371_", "_67372_",
    "_67373_", "_67374_", "_67375_", "_67376_", "_67377_", "_67378_", "_67379_", "_67380_",
    "_67381_",
]
reason = "the old next-state logic of the seven changed registers, removed once nothing reads it; the rest of the layout is that of release 1.0"

# The plan copies 204 cells and changes the pins of 359 nets. Repair may add up to two cells
# for each of the seven changed registers, and the router may move half as many nets again
# beside those it routes.
[[goal]]
figure = "cells_added"
max = 218

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 538
