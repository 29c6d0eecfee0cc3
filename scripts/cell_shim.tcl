# The PDK's simulation models exist for the R flavour only. The L and SL cells have the same
# functions, so each gets a module of its own name that instantiates the R model.
lassign $argv model_dir output

set shim [open $output w]
puts $shim "`timescale 1ns / 10ps\n"
set count 0
foreach file [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v]] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach body [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp -indices {module\s+\w+_ASAP7_75t_R\s*\(} $body start]} {
            continue
        }
        set body [string range $body [lindex $start 0] end]
        regexp {module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);} $body -> cell ports
        set declarations {}
        foreach {declaration direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]+);} $body] {
            lappend declarations "  $direction [string trim $names];"
        }
        set connections {}
        foreach port [split $ports ,] {
            set port [string trim $port]
            lappend connections ".$port\($port\)"
        }
        foreach flavour {L SL} {
            puts $shim "module ${cell}_ASAP7_75t_$flavour ([join [split $ports ,] ,]);"
            puts $shim [join $declarations \n]
            puts $shim "  ${cell}_ASAP7_75t_R model ([join $connections {, }]);"
            puts $shim "endmodule\n"
        }
        incr count
    }
}
close $shim
puts "cell shim: $count cells in L and SL flavours"
