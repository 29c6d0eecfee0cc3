set ::clock_tree_built 0
source flow/open.tcl
source flow/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the tree is estimated on the layer that carries it, not on the platform's clock value
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}

# port buffers
# buffer_ports leaves out test_mode, which case analysis holds, so it gets its buffer by hand. scan_en has its tree already.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[[$block findBTerm test_mode] getNet] getName]] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# A drop-in keeps the port cells of the block it replaces, held with their nets against the
# repairs, because their pin capacitance and drive are part of the port arcs. A port whose net
# the placement repairs have already buffered gets a new cell next to its pin.
if {$port_cells ne ""} {
    set cells [open $port_cells]
    set kept 0
    set added 0
    while {[gets $cells line] >= 0} {
        if {[string index $line 0] eq "#" || [llength $line] != 2} {
            continue
        }
        lassign $line port master
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set iterms [$net getITerms]
        set cell ""
        if {[llength $iterms] == 1} {
            set cell [[lindex $iterms 0] getInst]
            if {![regexp {^(input|output)[0-9]+$} [$cell getName]] || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                set cell ""
            }
        }
        if {$cell eq ""} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $master \
                -buffer_name port_cell_$added -net_name port_cell_net_$added
            set cell [[lindex [[$bterm getNet] getITerms] 0] getInst]
            set box [$bterm getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$cell getBBox] getDX])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$cell getBBox] getDY])}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr added
        } else {
            $cell swapMaster [[ord::get_db] findMaster $master]
            incr kept
        }
        $cell setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
    }
    close $cells
    puts "cts: port cells of $port_cells, $kept kept and $added added at their pins"
}

# clock gates to the middle of the sinks they drive
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {round($sum_x / $sinks - [$box getDX] / 2.0)}]
    set y [expr {round($sum_y / $sinks - [$box getDY] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    if {hypot($x - $old_x, $y - $old_y) > 5 * [$block getDbUnitsPerMicron]} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "cts: $moved clock gates moved to their sinks"
detailed_placement

# clock trees from the north-edge ports, with the builder's own bounds on skew and slew where it has them
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
if {[llength $clock_buffers]} {
    lappend clock_tree_options -buf_list $clock_buffers
}
clock_tree_synthesis {*}$clock_tree_options
set_propagated_clock [all_clocks]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set_scene func_ss

estimate_parasitics -placement
if {$scan_order_by_clock} {
    source flow/scan_order.tcl
    estimate_parasitics -placement
}
report_stage_timing 4_1_cts_tree

# setup at the slow corner, then hold at the fast one with delay cells freed
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $placed_hold_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_1_cts

source flow/save.tcl
