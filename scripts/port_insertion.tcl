source flow/settings.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set corner $::env(CORNER)
foreach lib [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# clock of each register clock pin
set clock_of [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -rise_clock [get_name $clock] -clock_pins] {
        dict set clock_of [get_full_name $pin] [get_name $clock]
    }
}

# registers behind the functional ports
source flow/port_registers.tcl
set registers [port_registers]
if {[dict size $registers] == 0} {
    fail "no register behind the ports"
}

# clock arrival at each of them, the mean of early and late
set out [open $::env(PORT_INSERTION) w]
puts $out "corner $corner"
set sums [dict create]
foreach name [lsort -dictionary [dict keys $registers]] {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq "" || ![dict exists $clock_of [get_full_name $pin]]} {
        fail "$name behind [lindex [dict get $registers $name] 0] has no clock"
    }
    set clock [dict get $clock_of [get_full_name $pin]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "$name has no clock arrival"
    }
    set latency [expr {($late + $early) / 2.0}]
    puts $out [format "register %-8s %-56s %8.2f %s" $clock $name $latency [join [lsort -unique [dict get $registers $name]] ,]]
    dict lappend sums $clock $latency
}
dict for {clock times} $sums {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "mean %-8s %5d %8.2f" $clock [llength $times] $mean]
    puts [format "%s %s: %d port registers, mean clock arrival %.1f ps" $corner $clock [llength $times] $mean]
}
close $out
puts "PASS: port registers written to $::env(PORT_INSERTION)"
