# Spare cells for later metal fixes, in small clusters among the placed cells of the units named
# in spare_units. Each cluster has gates with their inputs on a tie cell, held with dont_touch,
# and scan flops with their data on the tie cell behind a clock gate whose enable is tied off.
# The flops stay free of dont_touch, which would stop the tree builder, and join the chains below.
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster $spare_tie]
set gate_master [$db findMaster $spare_clock_gate]
set flop_master [$db findMaster $spare_flop]

# named cells of each unit after global placement, first pattern that matches
set located [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {unit pattern clusters} $spare_units {
        if {[string match $pattern $name]} {
            lassign [$inst getLocation] x y
            dict lappend located $unit [list $x $y $inst]
            break
        }
    }
}

# cluster centres where the unit's cells gather, each moved onto the nearest of them
proc nearest {points x y} {
    set best ""
    set best_distance inf
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc cluster_centres {points count} {
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lrange [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $sums $i] sx sy n
            if {$n > 0} {
                lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }
    lmap centre $centres { nearest $points {*}$centre }
}

proc spare_cell {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set spare_count 0
foreach {unit pattern clusters} $spare_units {
    if {![dict exists $located $unit]} {
        error "spares: no placed cell matches $pattern"
    }
    set points [dict get $located $unit]
    set index 0
    foreach centre [cluster_centres $points $clusters] {
        lassign $centre x y
        set prefix spare_${unit}_$index

        # the flops take the clock of the unit's scan flop nearest the cluster
        set flops {}
        foreach point $points {
            if {[string match SDF* [[[lindex $point 2] getMaster] getName]]} {
                lappend flops $point
            }
        }
        set clock [clock_source [[[lindex [nearest $flops $x $y] 2] findITerm CLK] getNet]]

        set tie [spare_cell $tie_master ${prefix}_tie $x $y]
        set tied [odb::dbNet_create $block ${prefix}_tied]
        [$tie findITerm L] connect $tied

        set gate_index 0
        foreach master_name $spare_gates {
            set gate [spare_cell [$db findMaster $master_name] ${prefix}_gate$gate_index $x $y]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tied
                }
            }
            $gate setDoNotTouch 1
            incr gate_index
        }

        set clock_gate [spare_cell $gate_master ${prefix}_clock_gate $x $y]
        [$clock_gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$clock_gate findITerm ENA] connect $tied
        [$clock_gate findITerm SE] connect $scan_enable
        set gated [odb::dbNet_create $block ${prefix}_clock]
        [$clock_gate findITerm GCLK] connect $gated
        for {set flop_index 0} {$flop_index < $spare_flop_count} {incr flop_index} {
            set flop [spare_cell $flop_master ${prefix}_flop$flop_index $x $y]
            [$flop findITerm CLK] connect $gated
            [$flop findITerm D] connect $tied
            [$flop findITerm SE] connect $scan_enable
        }

        $tie setDoNotTouch 1
        $tied setDoNotTouch 1
        puts [format "spares: %s on %s at (%.2f, %.2f) um, %d gates and %d flops" $prefix $clock \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $spare_gates] $spare_flop_count]
        incr spare_count [expr {[llength $spare_gates] + $spare_flop_count + 1}]
        incr index
    }
}
puts "spares: $spare_count cells with their clock gates, tie cells aside"
