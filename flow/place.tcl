source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join [file dirname $::env(FLOW_OUT)] reports]
file mkdir $reports
set stage [file tail $::env(FLOW_OUT)]

switch $::env(FLOW_STEP) {
    global {
        set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
        global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
    }
    detail {
        set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
        estimate_parasitics -placement

        # no transform register may drive more than 32 loads. Where the RTL has not copied
        # one enough, repair splits its net behind buffers.
        set_max_fanout $max_fanout [current_design]
        repair_design
        repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"
        detailed_placement
        optimize_mirroring
        check_placement -verbose

        global_route -allow_congestion -verbose -congestion_report_file $reports/$stage.congestion.rpt
        estimate_parasitics -global_routing
    }
}

# placed timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 > $reports/$stage.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_design_area
}
puts $summary
set file [open $reports/$stage.summary.rpt w]
puts $file $summary
close $file

source flow/save.tcl
