source scripts/open_def.tcl
suppress_message STA 1212

set corner [limit CORNER SS]
set libs [expr {$corner eq "FF" ? $fast_libs : $slow_libs}]
foreach lib $libs {
    read_liberty $lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc [limit SDC constraints/func.sdc]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

with_output_to_variable ignored {
    report_worst_slack -max
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

# latency of each register clock pin, with macros apart
proc latency {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        return ""
    }
    # a register behind a clock gate that a tie cell holds shut, such as a spare, has no arrival
    if {abs($late) > 1e12 || abs($early) > 1e12} {
        return stopped
    }
    expr {($late + $early) / 2.0}
}

set faults 0
puts [format "corner %s" $corner]
puts [format "%-9s %6s %8s %8s %8s %8s" clock sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set macro_times {}
    set stopped 0
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        set time [latency $pin]
        if {$time eq ""} {
            continue
        }
        if {$time eq "stopped"} {
            incr stopped
            continue
        }
        if {[get_full_name [$pin instance]] in $macros} {
            lappend macro_times [list [get_full_name $pin] $time]
        } else {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        puts "fault: $name reaches no register"
        incr faults
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] $low $mean $high [expr {$high - $low}]]
    if {$stopped} {
        puts "  $stopped registers behind clock gates held shut"
    }
    foreach entry [lsort -index 0 $macro_times] {
        lassign $entry pin time
        puts [format "  macro %-44s %8.1f ps, %+6.1f from the registers' mean" $pin $time [expr {$time - $mean}]]
    }
}

report_clock_skew -digits 1
report_clock_skew -hold -digits 1
if {$faults} {
    fail "$faults clocks without a tree"
}
puts "PASS: clock report"
