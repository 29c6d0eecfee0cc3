source flow/settings.tcl
set from_database [expr {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""}]

if {$from_database} {
    read_db $::env(FLOW_IN)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
}
foreach lib $slow_libs {
    read_liberty $lib
}
if {!$from_database} {
    read_verilog $::env(NETLIST)
    link_design $design
}

# wire values, with resistance for the power-only layers
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

read_sdc constraints/func.sdc
