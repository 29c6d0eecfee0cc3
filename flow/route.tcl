set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
set stage [file tail $::env(FLOW_OUT)]

# global route, which stops with an error on overflow
global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing ${stage}_global

# repair on global routes, after the clock trim where a level sets clock targets
global_route -start_incremental
if {[llength $clock_targets]} {
    source flow/clock_trim.tcl
    estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/$stage.congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_timing ${stage}_repaired

# the kit has no antenna rules and no diode, so a violation here stops the run
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
if {$antennas > 0} {
    error "route: $antennas antenna violations on global routes"
}

# fill and taps before the detailed route, so that wires keep their spacing to decaps
filler_placement $filler_masters
global_connect
check_placement -verbose

# signals on M2 to M7, with M8 and M9 left to the supply mesh
detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
source flow/save.tcl

# extraction drops the router's patches, so it follows the save
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef
report_stage_timing $stage
