source flow/settings.tcl
set views $::env(VIEWS_DIR)

foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_sdc $views/${design}_func.sdc

# clocks of each port's budget, as the hand-off SDC gives them
set budget {}
set file [open $views/${design}_func.sdc]
while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay\s.*-clock\s+\[get_clocks\s+\{?([^\}\]]+)\}?\].*\[get_ports\s+\{([^\}]+)\}\]} $line -> kind clock port]} {
        dict set budget $port $clock 1
    }
}
close $file

# clocks that reach the registers and macros behind a set of pins
proc domains {pins} {
    set found {}
    set cells 0
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        incr cells
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            foreach clock [get_property $input clocks] {
                dict set found [get_name $clock] 1
            }
        }
    }
    list [lsort [dict keys $found]] $cells
}

set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set rows {}
set crossings 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set pins [get_fanout -from $object -flat -endpoints_only -trace_arcs all]
    } else {
        set pins [get_fanin -to $object -flat -startpoints_only -trace_arcs all]
    }
    lassign [domains $pins] clocks cells
    set own [expr {[dict exists $budget $port] ? [lsort [dict keys [dict get $budget $port]]] : {}}]
    set verdict same
    if {$cells == 0} {
        set verdict "no register"
    } elseif {[llength $clocks] == 0} {
        set verdict "no clock"
    } elseif {[llength [lmap clock $clocks {expr {$clock in $own ? [continue] : $clock}}]]} {
        set verdict crossing
        incr crossings
    }
    regsub {\[\d+\]$} $port {[*]} group
    set key [list $group $direction $own $clocks $verdict]
    dict lappend rows $key $cells
}

puts [format "%-16s %-6s %5s %-18s %-18s %9s  %s" port dir bits budget registers instances verdict]
dict for {key counts} $rows {
    lassign $key group direction own clocks verdict
    puts [format "%-16s %-6s %5d %-18s %-18s %9d  %s" $group $direction [llength $counts] [join $own ,] [join $clocks ,] \
        [tcl::mathop::+ {*}$counts] $verdict]
}
if {$crossings} {
    puts "FAIL: $crossings port bits reach or come from registers of a clock other than their budget's"
    exit 1
}
puts "PASS: no port bit reaches or comes from registers of a clock other than its budget's"
