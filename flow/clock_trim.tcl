# The mean clock arrival at the port registers of each clock in clock_targets is moved onto its
# targets at SS and FF by a chain of buffers between the clock port and the root of its tree.
# It runs on global routes, before their repair, and again in the routed repair round on the
# extracted parasitics, where it resizes the earlier stages before it adds any. A tree that
# arrives late without such stages is left as it is.
source flow/port_registers.tcl
set registers [port_registers]

proc scene_mean {registers clock scene} {
    set times {}
    foreach name [dict keys $registers] {
        set pin [get_pins "$name/CLK"]
        with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $times] == 0} {
        error "clock trim: no port register on $clock"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc score {need_ss need_ff delta_ss delta_ff} {
    expr {max(abs($need_ss - $delta_ss), abs($need_ff - $delta_ff))}
}

# the cell next to the port is taken out again by moving its load back onto the port's net
proc drop_first {port_net} {
    foreach iterm [$port_net getITerms] {
        set cell [$iterm getInst]
        set output [[$cell findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] ne $cell} {
                $load disconnect
                $load connect $port_net
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        return
    }
}

# what each clock needs, on the extracted parasitics before any estimate replaces them
set block [ord::get_db_block]
set needs [dict create]
foreach {clock targets} $clock_targets {
    lassign $targets target_ss target_ff
    dict set needs $clock [list [expr {$target_ss - [scene_mean $registers $clock func_ss]}] \
        [expr {$target_ff - [scene_mean $registers $clock func_ff]}]]
}

foreach clock [dict keys $needs] {
    lassign [dict get $needs $clock] need_ss need_ff
    puts [format "clock trim: %s needs %+.1f ps at SS and %+.1f ps at FF at its port registers" $clock $need_ss $need_ff]
    set earlier {}
    foreach inst [$block getInsts] {
        if {[string match clock_trim_${clock}_* [$inst getName]]} {
            lappend earlier $inst
        }
    }
    if {($need_ss < 0 || $need_ff < 0) && [llength $earlier] == 0} {
        puts "clock trim: $clock arrives late, which a delay at its root cannot mend"
        continue
    }

    # delays of the chain measured against the tree as it stands, both on placement estimates
    estimate_parasitics -placement
    set base_ss [scene_mean $registers $clock func_ss]
    set base_ff [scene_mean $registers $clock func_ff]
    set best [score $need_ss $need_ff 0 0]

    # The stages of an earlier trim are resized first, because a routed tree can need less than
    # one more buffer, and a new stage only adds.
    foreach cell $earlier {
        set choice ""
        set original [[$cell getMaster] getName]
        foreach master $clock_trim_cells {
            $cell swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set delta_ss [expr {[scene_mean $registers $clock func_ss] - $base_ss}]
            set delta_ff [expr {[scene_mean $registers $clock func_ff] - $base_ff}]
            set value [score $need_ss $need_ff $delta_ss $delta_ff]
            if {$value < $best} {
                set best $value
                set choice [list $master $delta_ss $delta_ff]
            }
        }
        if {$choice eq ""} {
            $cell swapMaster [[ord::get_db] findMaster $original]
            continue
        }
        lassign $choice master delta_ss delta_ff
        $cell swapMaster [[ord::get_db] findMaster $master]
        puts [format "clock trim: %s %s from %s to %s, %+.1f ps at SS and %+.1f ps at FF" $clock [$cell getName] \
            $original $master $delta_ss $delta_ff]
    }

    set stages 0
    set index [llength $earlier]
    while {$stages < 6} {
        set port_net [[$block findBTerm $clock] getNet]
        insert_buffer -net [get_nets [$port_net getName]] -buffer_cell [lindex $clock_trim_cells 0] \
            -buffer_name clock_trim_${clock}_$index -net_name clock_trim_${clock}_$index
        set port_net [[$block findBTerm $clock] getNet]
        set cell [[lindex [$port_net getITerms] 0] getInst]
        set choice ""
        foreach master $clock_trim_cells {
            $cell swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set delta_ss [expr {[scene_mean $registers $clock func_ss] - $base_ss}]
            set delta_ff [expr {[scene_mean $registers $clock func_ff] - $base_ff}]
            set value [score $need_ss $need_ff $delta_ss $delta_ff]
            if {$value < $best} {
                set best $value
                set choice [list $master $delta_ss $delta_ff]
            }
        }
        if {$choice eq ""} {
            drop_first $port_net
            break
        }
        lassign $choice master delta_ss delta_ff
        $cell swapMaster [[ord::get_db] findMaster $master]
        incr stages
        incr index
        puts [format "clock trim: %s stage %d %s, %+.1f ps at SS and %+.1f ps at FF in all" $clock $stages $master $delta_ss $delta_ff]
    }
    puts [format "clock trim: %s gets %d stages, %.1f ps from its targets" $clock $stages $best]
}
