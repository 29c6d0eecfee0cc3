set ::clock_tree_built 1
source flow/open.tcl
source flow/eco_fill.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# the start cells and how each is placed
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set file [open $::env(ECO_PATCH)]
set patch [split [string trim [read $file]] \n]
close $file

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]}
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# nets of the patch: new ones, and those taken from the layout
set nets [dict create]
set touched [dict create]
set added {}
foreach line $patch {
    if {[lindex $line 0] ne "net"} {
        continue
    }
    lassign $line - name kind instance pin
    switch $kind {
        new {
            set net [odb::dbNet_create $block $name]
        }
        cell {
            set inst [$block findInst $instance]
            if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                error "patch: no net on $instance/$pin"
            }
        }
        port {
            # an input port reaches the logic through its buffer, a hold buffer on some ports
            set net [[$block findBTerm $instance] getNet]
            set sinks [$net getITerms]
            set buffer [[lindex $sinks 0] getInst]
            if {[llength $sinks] == 1 && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                set net [[$buffer findITerm Y] getNet]
            }
        }
        tie {
            set master [expr {$instance ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$name]
            set net [odb::dbNet_create $block eco_tie_net_$name]
            [$tie findITerm [expr {$instance ? "H" : "L"}]] connect $net
            lappend added $tie
        }
    }
    dict set nets $name $net
    dict set touched [$net getName] $net
}

# copied cells
foreach line $patch {
    if {[lindex $line 0] ne "cell"} {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster [lindex $line 2]] [lindex $line 1]]
    foreach {pin name} [lrange $line 3 end] {
        [$inst findITerm $pin] connect [dict get $nets $name]
    }
    lappend added $inst
}

# data pins of the changed registers
set lost {}
foreach line $patch {
    if {[lindex $line 0] ne "register"} {
        continue
    }
    lassign $line - name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
    lappend lost [$old getName]
    dict set touched [$old getName] $old
}

# logic that drives nothing any more, swept until none is left
set swept {}
while {[llength $lost]} {
    set net [$block findNet [lindex $lost end]]
    set lost [lrange $lost 0 end-1]
    if {$net eq "NULL" || [loads $net] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_logic [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        set source [$iterm getNet]
        if {$source eq "NULL" || [$source isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $source
        } else {
            lappend lost [$source getName]
            dict set touched [$source getName] $source
        }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach source $outputs {
        dict unset touched [$source getName]
        if {[llength [$source getITerms]] == 0 && [llength [$source getBTerms]] == 0} {
            odb::dbNet_destroy $source
        }
    }
}
set planned {}
foreach line $patch {
    if {[lindex $line 0] eq "sweep"} {
        lappend planned [lindex $line 1]
    }
}
if {[lsort $swept] ne [lsort $planned]} {
    error "patch: swept [llength $swept] cells, the plan [llength $planned]"
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}

# first places of the new cells, between the drivers and loads that they join
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set movable [dict create]
foreach inst $added {
    dict set movable [$inst getName] 1
}
set anchors [dict create]
set links [dict create]
foreach inst $added {
    set name [$inst getName]
    dict set anchors $name {}
    dict set links $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set others [expr {[$iterm isInputSignal] ? [list [$net getFirstOutput]] : [$net getITerms]}]
        foreach other $others {
            if {$other eq "NULL" || $other eq $iterm || [$other getInst] eq $inst} {
                continue
            }
            if {[dict exists $movable [[$other getInst] getName]]} {
                dict lappend links $name [[$other getInst] getName]
            } else {
                dict lappend anchors $name [pin_point $other]
            }
        }
        if {[$iterm isInputSignal] && [$net getFirstOutput] eq "NULL"} {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                dict lappend anchors $name [list [$box xMin] [$box yMin]]
            }
        }
    }
}
set points [dict create]
foreach name [dict keys $anchors] {
    dict set points $name [lindex [dict get $anchors $name] 0]
}
for {set round 0} {$round < 40} {incr round} {
    foreach name [dict keys $anchors] {
        set xs {}
        set ys {}
        foreach point [dict get $anchors $name] {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        foreach other [dict get $links $name] {
            set point [dict get $points $other]
            if {$point ne ""} {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs]} {
            dict set points $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
set xs {}
set ys {}
foreach point [concat {*}[dict values $anchors]] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
}
set middle [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
foreach inst $added {
    set point [dict get $points [$inst getName]]
    lassign [expr {$point eq "" ? $middle : $point}] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# legal sites for the new cells alone
lift_fillers
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
restore_fillers
filler_placement -prefix FILLER_ECO_ $filler_masters
global_connect
check_placement -verbose

# wires of the nets whose pins changed
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [llength $added] cells added, [llength $swept] swept, [dict size $touched] nets to route"

source flow/save.tcl
