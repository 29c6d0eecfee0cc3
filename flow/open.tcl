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
# both corners and both modes once the clock tree is in
set timed_scenes [expr {[info exists ::env(FLOW_STEP)] && $::env(FLOW_STEP) in {cts route eco final}}]
foreach lib $slow_libs {
    read_liberty $lib
}
if {$timed_scenes} {
    foreach lib $fast_libs {
        if {$lib ni $slow_libs} {
            read_liberty $lib
        }
    }
}
if {!$from_database} {
    read_verilog $::env(NETLIST)
    link_design $design
}

# wire values, with resistance for the power-only layers
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {$timed_scenes} {
    read_sdc -mode func constraints/func.sdc
    read_sdc -mode shift constraints/shift.sdc
    define_scene func_ss -mode func -liberty $slow_libs
    define_scene func_ff -mode func -liberty $fast_libs
    define_scene shift_ss -mode shift -liberty $slow_libs
    define_scene shift_ff -mode shift -liberty $fast_libs
    set_scene func_ss
    # Port budgets of a drop-in are read against the extracted parasitics only, since clock
    # arrivals on placement and global-route estimates ran 25 to 47 ps late on this block and
    # hold cells padded on them stay after the tree speeds up.
    if {[llength $drop_in_slacks] && $::env(FLOW_STEP) eq "eco"} {
        source flow/drop_in.tcl
    }
} else {
    read_sdc constraints/func.sdc
}
