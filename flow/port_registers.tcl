# registers behind the functional ports, through logic that the mode leaves enabled, each with
# the ports that reach it
proc port_registers {} {
    set skipped [concat {scan_in* scan_out* scan_en test_mode} [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]
    set registers [dict create]
    foreach port [get_ports *] {
        set name [get_name $port]
        if {[llength [lsearch -all -inline [lmap pattern $skipped {string match $pattern $name}] 1]]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
        }
        foreach pin $pins {
            if {![$pin is_top_level_port] && [regexp {^(DFF|SDF)} [get_name [[$pin instance] liberty_cell]]]} {
                dict lappend registers [get_full_name [$pin instance]] $name
            }
        }
    }
    return $registers
}

# mean of early and late clock arrival at the registers of one clock, in the current scene
proc port_register_mean {registers clock} {
    set times {}
    foreach name [dict keys $registers] {
        set pin [get_pins "$name/CLK"]
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
            continue
        }
        lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    if {[llength $times] == 0} {
        error "no port register on $clock"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
