set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
set stage [file tail $::env(FLOW_OUT)]
set block [ord::get_db_block]
read_spef [file rootname $::env(FLOW_IN)].spef
report_stage_timing ${stage}_start

# worst setup at the slow corner and worst hold over both modes at the fast one
proc worst {side scenes} {
    set worst inf
    foreach scene $scenes {
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $scene -format end -group_path_count 1 -endpoint_count 1
        }
        foreach line [split $text \n] {
            if {[lindex $line end] in {(MET) (VIOLATED)}} {
                set worst [expr {min($worst, double([lindex $line end-1]))}]
            }
        }
    }
    return $worst
}

# one repair round on the routed database while setup is negative or hold under its target,
# and the clock trim where a level sets clock targets
set setup_scenes {func_ss shift_ss}
set hold_scenes {func_ss func_ff shift_ss shift_ff}
if {[info exists ::drop_in_scenes]} {
    lappend setup_scenes {*}$::drop_in_scenes
    lappend hold_scenes {*}$::drop_in_scenes
}
set setup [worst max $setup_scenes]
set hold [worst min $hold_scenes]
puts "eco: worst setup $setup ps, worst hold $hold ps"
# the master of every cell, and the routing again of the wires of each net whose cells were
# added or resized since
proc eco_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc eco_route {before} {
    global reports stage filler_masters
    detailed_placement

    # wires of every net whose cells were added, resized or moved are routed again
    set touched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    puts "eco: wires of $touched nets removed"
    global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
    filler_placement $filler_masters
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

if {$setup < 0 || $hold < $routed_hold_target || [llength $clock_targets]} {
    set before [eco_masters]

    remove_fillers
    global_route -start_incremental
    if {[llength $clock_targets]} {
        source flow/clock_trim.tcl
        if {$port_arrivals ne ""} {
            # The trim leaves placement estimates on every net, and the taps start from extracted
            # arrivals: on release 1.3's layout the estimates put a gated group of port registers
            # 11 ps late that the extracted parasitics put 12 ps early.
            read_spef [file rootname $::env(FLOW_IN)].spef
            source flow/port_clock_taps.tcl
        }
        read_spef [file rootname $::env(FLOW_IN)].spef
        set setup [worst max $setup_scenes]
        set hold [worst min $hold_scenes]
        puts "eco: after the clock trim, worst setup $setup ps, worst hold $hold ps"
    }
    if {$setup < 0} {
        repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
    }
    if {[info exists ::drop_in_scenes]} {
        source flow/drop_in_sizing.tcl
    }
    if {$hold < $routed_hold_target} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $routed_hold_margin
        set_dont_use $hold_cells
    }
    if {[info exists ::drop_in_scenes]} {
        source flow/drop_in_centering.tcl
    }
    eco_route $before

    # A drop-in takes a second round on the extracted parasitics of the first, because the
    # rerouted wires of the changed cells moved the slacks of some ports by about 20 ps in a trial
    # on release 1.3's layout.
    if {[info exists ::drop_in_scenes]} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(FLOW_OUT).round.spef
        read_spef $::env(FLOW_OUT).round.spef
        file delete $::env(FLOW_OUT).round.spef
        puts "eco: second round, worst setup [worst max $setup_scenes] ps, worst hold [worst min $hold_scenes] ps"
        set before [eco_masters]
        remove_fillers
        global_route -start_incremental
        source flow/drop_in_sizing.tcl
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $routed_hold_margin
        set_dont_use $hold_cells
        source flow/drop_in_centering.tcl
        eco_route $before
    }
}
source flow/save.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef
report_stage_timing $stage
