source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set work [file dirname $::env(PORT_TIMING)]
file mkdir $work

# the block as its flat netlist, or as a timing model under a wrapper with the same ports
foreach lib [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
if {![info exists ::env(MODEL)]} {
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
    set view flat
} else {
    set source [open $views/$design.v]
    set declarations {}
    set header 1
    while {[gets $source line] >= 0} {
        if {$header} {
            set header [expr {![string match *)\;* $line]}]
        } elseif {[regexp {^\s*(input|output|inout)\s} $line]} {
            lappend declarations [string trim $line]
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
    close $source
    set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]

    read_liberty $::env(MODEL)
    set wrapper $work/${design}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${design}_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        puts $file "  $declaration"
    }
    puts $file "  $design u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_wrapper
    set view model
}

# hand-off constraints with each port budget taken at the clock port
# The model has no register pin to refer to and was written without driving cells, so both
# views get the same port delays against the ideal clock edge, and ideal input edges.
set source [open $views/${design}_func.sdc]
set sdc_path $work/ports_${view}_$corner.sdc
set sdc [open $sdc_path w]
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line] || [string match current_design* $line]} {
        continue
    }
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
    puts $sdc $line
}
close $source
close $sdc
read_sdc $sdc_path

# setup and hold slack of rising and falling data through every port bit but the clocks
# A port without a load or driver inside has no path, whatever slack the timer gives its pin.
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set out [open $::env(PORT_TIMING) w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    set net [get_nets -quiet $port]
    set slacks {INF INF INF INF}
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0} {
        set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set value [get_property $object $property]
            if {[string is double -strict $value] && abs($value) < 1e12} {
                format %.2f $value
            } else {
                string cat INF
            }
        }]
    }
    puts $out [format "%-16s %-6s %9s %9s %9s %9s" $port [get_property $object direction] {*}$slacks]
}
close $out
