set reports [file join [file dirname $::env(FLOW_OUT)] reports]
file mkdir $reports

# worst setup and hold in every scene, and the worst paths behind them
proc report_stage_timing {stage} {
    set summary ""
    set scenes {func_ss func_ff shift_ss shift_ff}
    if {[info exists ::drop_in_scenes]} {
        lappend scenes {*}$::drop_in_scenes
    }
    foreach scene $scenes {
        foreach {side label} {max setup min hold} {
            with_output_to_variable text {
                report_checks -path_delay $side -scenes $scene -format end -group_path_count 1 -endpoint_count 1 -digits 1
            }
            set worst ""
            foreach line [split $text \n] {
                if {[lindex $line end] in {(MET) (VIOLATED)}} {
                    set slack [lindex $line end-1]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            append summary [format "%-9s %-6s %8s ps\n" $scene $label $worst]
        }
    }
    with_output_to_variable totals {
        report_tns -digits 1
        report_design_area
    }
    append summary $totals
    puts "$stage timing\n$summary"
    set file [open $::reports/$stage.summary.rpt w]
    puts $file $summary
    close $file

    report_checks -path_delay max -scenes func_ss -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $::reports/$stage.paths.rpt
    report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $::reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.electrical.rpt
    report_clock_latency -digits 1 > $::reports/$stage.clocks.rpt
}
