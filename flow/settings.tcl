set design dssm
set platform /opt/orfs/flow/platforms/asap7

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]]
}
set fast_libs {}
foreach vt {LVT SLVT} {
    lappend fast_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*]]
}
# the macros have one typical view, which serves both corners
foreach macro $macro_masters {
    lappend slow_libs $platform/lib/NLDM/$macro.lib
    lappend fast_libs $platform/lib/NLDM/$macro.lib
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L

# floorplan
set start_utilization 0.53
set aspect_ratio 1.2
set core_margin 2.16
set macro_halo 1.0
# bands along the pin edges of the delay lines and of the 2048x39 memories
set pin_band 20.0
set memory_band 20.0
# what the channel between sample and grid memories keeps for the pipeline input beyond the bands facing it
set input_width 4.0
set ingress_width 18.0
set egress_width 16.0
set tap_distance 25
# a drop-in takes its core size (width, height) and signal pins from the block it replaces
set core_size {}
set pin_abstract ""

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# pins by edge
set west_pins {lte_* nr_*}
set east_pins {eg_*}
set north_pins {core_clk fab_clk core_rst_n ahb_* sym_* scan_* test_mode}

# power grid
set mesh_pitch 10.8
set regfile_masters {fakeregfile_128x64 fakeregfile_64x64}

# placement
set place_density 0.66
set max_fanout 32

# clock tree and timing repair, in ps
set clock_wire_layer M5
# cells the tree builder may use, all buffers and inverters when empty
set clock_buffers {}
set clock_max_skew 30
set clock_max_sink_slew 60
set placed_hold_margin 10
set routed_hold_margin 5
# worst routed hold under which the routed layout is repaired once more
set routed_hold_target 0
# mean clock arrival at the port registers of each clock, at SS and FF, with buffers for the trim
set clock_targets {}
set clock_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing and fill
# each threshold flavour fills its own implant, so both need fillers
set filler_masters {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${cell}_ASAP7_75t_$vt
    }
}

# scan
set scan_chains 8
set fab_chain 7
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
# flops of synchronizer and reset_synchronizer stay plain and off the chains
set unscanned_flops {*.stage1$* *.stage2$* *.stage3$*}
# chains ordered again after the clock tree, by clock gate and clock arrival
set scan_order_by_clock 0

# drop-in
# port slacks of the timing models of the block being replaced, by corner, from the port timing
# check in model mode; none by default
set drop_in_slacks {}
set drop_in_tolerance 3.0
# ps by which a port arc may ask more of the chip than the block it replaces, as
# scripts/drop_in_compare.tcl applies it, and the slack under it that drop-in centering aims for
set drop_in_rule 5.0
set drop_in_centering_target 1.0
# port cells and clock arrival at the port registers of the block being replaced; none by default
set port_cells ""
set port_arrivals ""
set port_tap_tolerance 2.0
# ps by which a group tapped for its ports' budgets may leave release 1.1's arrival, where it was
# closer before; the mean over all port registers must stay within 5 ps
set port_tap_spread 6.0
# ps of hold slack over the hold margin that drop-in sizing leaves, for the routing and
# extraction that follow it
set drop_in_sizing_spare 2.0

# spares
# unit name, instance pattern and cluster count for each unit that gets spares; none by default
set spare_units {}
set spare_gates {}
set spare_flop_count 2
set spare_flop SDFHx1_ASAP7_75t_L
set spare_clock_gate ICGx2_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

# a derivative's own settings, read over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
