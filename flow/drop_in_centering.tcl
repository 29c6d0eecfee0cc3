# Drop-in centering, after the hold repair of each round of the eco stage, with the procedures of
# flow/drop_in_sizing.tcl. The hold repair aims at the hold margin, and on layout 9 of run
# lp-route-02 it left unpadded the ports whose setup slack could not pay for all of it, so a port
# whose window is narrower than the repair's targets kept its hold miss although the drop-in
# rule's 5 ps would take it. Here each port whose slack under the rule itself
# (drop_in_rule_slacks) is negative on either side has cells changed, one at a time: a faster
# master on its worst late path where setup is the shorter side, a slower one (a smaller drive,
# the higher threshold, a hold buffer for a buffer or a longer one) on its worst early path where
# hold is. A change
# stays only where it raises the shorter of the two slacks by 0.3 ps or more; the hold through a
# cell made faster and the setup through a cell made slower stay at the repair's margins or where
# they were, over all scenes, and so does the setup of the cells that drive a cell made larger.

# slower masters of the same function: one or two drives less, the higher threshold, or for a
# buffer or hold buffer the next steps of the delay ladder
proc centering_slower {name} {
    set found [ladder_steps $name 0]
    if {[string match HB* $name] || ![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $name -> base drive f vt]} {
        return $found
    }
    set drives [lsort -integer -decreasing -unique [lmap entry [dict get $::sizing_masters $base] {lindex $entry 0}]]
    set lower [lrange [lmap d $drives {expr {$d < $drive ? $d : [continue]}}] 0 1]
    foreach entry [lsort -index 2 [dict get $::sizing_masters $base]] {
        lassign $entry d v master
        if {$master eq $name} {
            continue
        }
        if {($d == $drive && $v eq "L" && $vt eq "SL") || ($d in $lower && $v eq $vt)} {
            lappend found $master
        }
    }
    return [lsort -unique $found]
}

proc lmin {values} {
    tcl::mathfunc::min {*}$values
}

proc centering_slacks {object} {
    drop_in_rule_slacks [drop_in_port_slack $object max] [drop_in_port_slack $object min]
}

proc centering_allowed {faster outputs drivers output_before driver_before} {
    set floor [expr {$::routed_hold_margin + $::drop_in_sizing_spare}]
    foreach pin $outputs before $output_before {
        if {$faster && [pin_slack $pin min] < min([lindex $before 1], $floor)} {
            return 0
        }
        if {!$faster && [pin_slack $pin max] < min([lindex $before 0], 0.0)} {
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

set centering_ports {}
foreach object [get_ports *] {
    if {[get_property $object direction] ni {input output}} {
        continue
    }
    if {[lmin [centering_slacks $object]] < 0} {
        lappend centering_ports [list [get_full_name $object] $object]
    }
}
set centering_ports [lsort -index 0 $centering_ports]
puts "drop-in centering: [llength $centering_ports] ports off the rule"

set centering_changes 0
set centering_met 0
foreach entry $centering_ports {
    lassign $entry port object
    set start [centering_slacks $object]
    set slacks $start
    for {set step 0} {$step < 16 && [lmin $slacks] < $drop_in_centering_target} {incr step} {
        lassign $slacks setup hold
        set faster [expr {$setup < $hold}]
        set best_gain 0.3
        set best {}
        foreach entry [worst_path_cells $object [expr {$faster ? "max" : "min"}]] {
            lassign $entry inst cell
            set current [[$inst getMaster] getName]
            lassign [sizing_guards $cell] outputs drivers
            set output_before [lmap pin $outputs {list [pin_slack $pin max] [pin_slack $pin min]}]
            set driver_before [lmap pin $drivers {pin_slack $pin max}]
            set candidates [expr {$faster ? [sizing_candidates $current] : [centering_slower $current]}]
            foreach candidate $candidates {
                $inst swapMaster [[ord::get_db] findMaster $candidate]
                set gain [expr {[lmin [centering_slacks $object]] - min($setup, $hold)}]
                if {$gain > $best_gain && [centering_allowed $faster $outputs $drivers $output_before $driver_before]} {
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
        incr centering_changes
        set slacks [centering_slacks $object]
    }
    if {[lmin $slacks] >= 0} {
        incr centering_met
    }
    puts [format "drop-in centering: %-16s setup %+6.1f ps, hold %+6.1f ps under the rule, now %+6.1f ps and %+6.1f ps" \
        $port {*}$start {*}$slacks]
}
puts "drop-in centering: $centering_changes cells changed, $centering_met of [llength $centering_ports] ports now within the rule"
