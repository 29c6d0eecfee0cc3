source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# the patched block, flat, with its own corner's parasitics and the hand-off SDC
foreach lib [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
read_sdc $views/${design}_func.sdc

# the output pins of the cells that the patch added
set outputs [get_pins -quiet -filter "direction == output" eco_cell_*/*]
if {[llength $outputs] == 0} {
    fail "no cell of the patch (eco_cell_*) in $views/$design.v"
}
set check [expr {$corner eq "FF" ? "min" : "max"}]
sta::redirect_string_begin
report_checks -through $outputs -path_delay $check -format full -digits 2
set report [sta::redirect_string_end]
puts $report
if {![regexp -line {^Startpoint: (\S+)} $report -> start] || ![regexp -line {^Endpoint: (\S+)} $report -> end]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack]} {
    fail "no timed path through the [llength $outputs] patch outputs"
}
puts [format "patch: %d cells, %s %s slack %s from %s to %s" [llength $outputs] $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] $slack $start $end]
