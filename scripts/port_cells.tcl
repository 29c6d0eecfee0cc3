source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# the one cell on each signal port's net; clock ports have their trees instead
set clock_ports {core_clk fab_clk}
set out [open $::env(PORT_CELLS) w]
puts $out "# port cells of release 1.1's final netlist, written by make lp-port-tables"
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] != 1} {
        continue
    }
    set cell [[lindex $pins 0] instance]
    puts $out "$port [get_name [$cell liberty_cell]]"
    incr count
}
close $out
if {$count == 0} {
    puts "FAIL: no port cell in $::env(NETLIST)"
    exit 1
}
puts "PASS: $count port cells written to $::env(PORT_CELLS)"
