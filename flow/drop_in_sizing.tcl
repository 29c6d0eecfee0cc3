# Drop-in sizing on the routed database, between the setup and the hold repair of the eco stage.
# The setup repair leaves most port budgets of a drop-in missed: it sets the far ends apart and
# stops where a step gains less than it costs, and port paths have a whole period of slack in the
# functional scenes. Here each port whose setup slack in the drop-in scenes is negative gets the
# cells of its worst late path changed, one at a time, to a faster drive or threshold voltage of
# the same function; a hold buffer may become a shorter one or a buffer. A change stays only
# where it raises the port's worst setup slack by 0.5 ps or more, the port's hold slack in the
# drop-in scenes stays at the hold margin plus drop_in_sizing_spare or where it was, the cell's
# outputs keep their hold slack over all scenes likewise, and the cells that drive its inputs
# lose no setup slack below zero. Cells held against repair (port cells, spares), registers and
# clock cells keep their masters.

# masters of each function by drive and threshold voltage; the names carry both
set sizing_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} [$master getName] -> base drive f vt]} {
            dict lappend sizing_masters $base [list $drive $vt [$master getName]]
        }
    }
}

# buffers and hold buffers from fast to slow, the steps of a port path's delay
set delay_ladder {}
foreach cell {BUFx4f BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {SL L} {
        if {[[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt] ne "NULL"} {
            lappend delay_ladder ${cell}_ASAP7_75t_$vt
        }
    }
}

# the next steps of the delay ladder from a master, faster or slower
proc ladder_steps {name faster} {
    set i [lsearch -exact $::delay_ladder $name]
    if {$i < 0} {
        return {}
    }
    if {$faster} {
        return [lreverse [lrange $::delay_ladder [expr {max(0, $i - 3)}] [expr {$i - 1}]]]
    }
    lrange $::delay_ladder [expr {$i + 1}] [expr {$i + 3}]
}

# faster masters of the same function: the same drive at the lower threshold, and up to two
# drives more at either threshold
proc sizing_candidates {name} {
    # a hold buffer gives way to a shorter one or to a buffer
    if {[string match HB* $name]} {
        return [ladder_steps $name 1]
    }
    if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $name -> base drive f vt]} {
        return {}
    }
    set drives [lsort -integer -unique [lmap entry [dict get $::sizing_masters $base] {lindex $entry 0}]]
    set higher [lrange [lmap d $drives {expr {$d > $drive ? $d : [continue]}}] 0 1]
    set found {}
    foreach entry [lsort -index 2 [dict get $::sizing_masters $base]] {
        lassign $entry d v master
        if {$master eq $name} {
            continue
        }
        if {($d == $drive && $v eq "SL" && $vt eq "L") || ($d in $higher && ($v eq $vt || $v eq "SL"))} {
            lappend found $master
        }
    }
    return $found
}

# the cells of a port's worst late or early path in the drop-in scenes that may change, each as its
# database instance and its timer instance
proc worst_path_cells {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst inf
    set path ""
    foreach end [find_timing_paths $direction $port -path_delay $side -scenes $::drop_in_scenes \
            -group_path_count 1 -endpoint_path_count 1] {
        if {[get_property $end slack] < $worst} {
            set worst [get_property $end slack]
            set path $end
        }
    }
    set cells {}
    if {$path eq ""} {
        return $cells
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set cell [get_property $pin instance]
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
            continue
        }
        lappend cells [list $inst $cell]
    }
    return $cells
}

proc pin_slack {pin side} {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    expr {$slack eq "" ? inf : double($slack)}
}

# the output pins of a cell, and the output pins that drive its inputs
proc sizing_guards {cell} {
    set outputs {}
    set drivers {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } elseif {[get_property $pin direction] eq "input"} {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] eq "output"} {
                    lappend drivers $other
                }
            }
        }
    }
    list $outputs $drivers
}

# The port's own hold, and the hold through the cell's outputs over all scenes, which the other
# ports that share the cell reach it by, stay at the hold margin plus the spare that the routed
# repair's extraction moves, or where they were.
proc sizing_allowed {port hold_before outputs drivers output_before driver_before} {
    set floor [expr {$::routed_hold_margin + $::drop_in_sizing_spare}]
    if {[drop_in_port_slack $port min] < min($hold_before, $floor)} {
        return 0
    }
    foreach pin $outputs before $output_before {
        if {[pin_slack $pin min] < min($before, $floor)} {
            return 0
        }
    }
    foreach pin $drivers before $driver_before {
        if {[pin_slack $pin max] < min($before, 0.0)} {
            return 0
        }
    }
    return 1
}

set sizing_ports {}
foreach object [get_ports *] {
    if {[get_property $object direction] ni {input output}} {
        continue
    }
    if {[drop_in_port_slack $object max] < 0} {
        lappend sizing_ports [list [get_full_name $object] $object]
    }
}
set sizing_ports [lsort -index 0 $sizing_ports]
puts "drop-in sizing: [llength $sizing_ports] ports under their setup budget"

set sizing_changes 0
set sizing_met 0
foreach entry $sizing_ports {
    lassign $entry port object
    set start [drop_in_port_slack $object max]
    set slack $start
    for {set step 0} {$step < 16 && $slack < 0} {incr step} {
        set hold_before [drop_in_port_slack $object min]
        set best_gain 0.5
        set best {}
        foreach entry [worst_path_cells $object max] {
            lassign $entry inst cell
            set current [[$inst getMaster] getName]
            lassign [sizing_guards $cell] outputs drivers
            set output_before [lmap pin $outputs {pin_slack $pin min}]
            set driver_before [lmap pin $drivers {pin_slack $pin max}]
            foreach candidate [sizing_candidates $current] {
                $inst swapMaster [[ord::get_db] findMaster $candidate]
                set gain [expr {[drop_in_port_slack $object max] - $slack}]
                if {$gain > $best_gain && [sizing_allowed $object $hold_before $outputs $drivers $output_before $driver_before]} {
                    set best_gain $gain
                    set best [list $inst $candidate]
                }
                $inst swapMaster [[ord::get_db] findMaster $current]
            }
        }
        if {$best eq {}} {
            break
        }
        lassign $best inst candidate
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        incr sizing_changes
        set slack [drop_in_port_slack $object max]
    }
    if {$slack >= 0} {
        incr sizing_met
    }
    puts [format "drop-in sizing: %-16s setup %+7.1f ps, now %+7.1f ps, hold %+7.1f ps" $port $start $slack [drop_in_port_slack $object min]]
}
puts "drop-in sizing: $sizing_changes cells changed, $sizing_met of [llength $sizing_ports] ports now within their budget"
