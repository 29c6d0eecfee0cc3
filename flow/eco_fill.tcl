# Fillers give way to the placer and return wherever no new, moved or resized cell has taken
# their sites, with their names, so that the rest of the layout keeps its fill.
proc lift_fillers {} {
    global lifted_fillers placed_boxes
    set block [ord::get_db_block]
    set lifted_fillers {}
    set placed_boxes [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend lifted_fillers [list [$inst getName] [[$inst getMaster] getName] $corners [$inst getOrient] [$inst getSourceType]]
        } else {
            dict set placed_boxes [$inst getName] $corners
        }
    }
    remove_fillers
}

proc restore_fillers {} {
    global lifted_fillers placed_boxes
    set block [ord::get_db_block]
    set db [ord::get_db]

    # boxes of the cells that are new or have changed, by row
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set name [$inst getName]
        if {![dict exists $placed_boxes $name] || [dict get $placed_boxes $name] ne $corners} {
            dict lappend taken [$box yMin] $corners
        }
    }

    set restored 0
    set dropped 0
    foreach filler $lifted_fillers {
        lassign $filler name master corners orient source
        lassign $corners x0 y0 x1 y1
        set free 1
        if {[dict exists $taken $y0]} {
            foreach box [dict get $taken $y0] {
                if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            incr dropped
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setSourceType $source
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "fill: $restored fillers restored, $dropped gave way"
}
