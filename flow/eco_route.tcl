set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set stage [file tail $::env(FLOW_OUT)]

proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

# the patch left the nets whose pins changed without wires, and only these are routed
set open_nets [unrouted_nets $block]
puts "route: [llength $open_nets] nets without wires"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# a pin that the router cannot reach leaves its net open
set open_nets [unrouted_nets $block]
if {[llength $open_nets]} {
    error "route: [llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
}
source flow/save.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef
report_stage_timing $stage
