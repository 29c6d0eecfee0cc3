set ::clock_tree_built 1
source flow/open.tcl
source flow/report.tcl
source flow/eco_fill.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
set block [ord::get_db_block]
set stage [file tail $::env(FLOW_OUT)]
read_spef [file rootname $::env(FLOW_IN)].spef
report_stage_timing ${stage}_start

# The cells of release 1.0 and every net that the patch does not drive are held with dont_touch,
# and the cells locked, so that repair sizes, buffers and places only the patch. Hold repair would
# else pad every narrow endpoint of the block (about 640 buffers), and move the clock tree.
set held {}
set held_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {![$net isSpecial] && ($driver eq "NULL" || ![string match eco_* [[$driver getInst] getName]])} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    dict set before $name [list [$master getName] [$inst getLocation]]
    set nets_of($name) {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets_of($name) [[$iterm getNet] getName]
        }
    }
    if {![string match eco_* $name]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}

lift_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin -skip_cell_moves
set_dont_use $hold_cells
detailed_placement
foreach item $held {
    lassign $item inst status
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
restore_fillers
filler_placement -prefix FILLER_REPAIR_ $filler_masters
global_connect
check_placement -verbose

# wires of every net whose cells were added, resized or moved are routed again
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr changed
        foreach net_name $nets_of($name) {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "repair: $changed cells added, resized, moved or removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
if {$changed > 0} {
    detailed_route -output_drc $reports/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
source flow/save.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef
report_stage_timing $stage
