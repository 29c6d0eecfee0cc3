source scripts/open_def.tcl

read_lef $::env(LEF_VIEW)
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    fail "[file tail $::env(LEF_VIEW)] holds no macro $design"
}

# obstructions and supply pins of the abstract, by layer, in die coordinates
set die [$block getDieArea]
set covers {}
set shapes [$master getObstructions]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
}
foreach box $shapes {
    if {[$box getTechLayer] ne "NULL"} {
        dict lappend covers [[$box getTechLayer] getName] [list \
            [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
            [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
    }
}
if {[dict size $covers] == 0} {
    fail "[file tail $::env(LEF_VIEW)] holds no obstruction or supply pin"
}

# open area over each macro, on every routing layer of its own abstract
set macros 0
set openings 0
foreach inst [$block getInsts] {
    set macro [$inst getMaster]
    if {![$macro isBlock]} {
        continue
    }
    incr macros
    set shapes [$macro getObstructions]
    foreach mterm [$macro getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    set layers {}
    foreach box $shapes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] == 0} {
        fail "[$inst getName] uses no routing layer"
    }

    set box [$inst getBBox]
    foreach layer $layers {
        set region [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $covers $layer]} {
            foreach rect [dict get $covers $layer] {
                set region [odb::subtractSet $region [odb::newSetFromRect {*}$rect]]
            }
        }
        set area 0.0
        foreach rect [odb::getRectangles $region] {
            set area [expr {$area + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
        }
        if {$area > 0} {
            incr openings
            puts [format "open: %s (%s) on %s, %.2f um2" [$inst getName] [$macro getName] $layer $area]
        }
    }
}
if {$macros == 0} {
    fail "no macro in [file tail $::env(DEF)]"
}
puts "[file tail $::env(LEF_VIEW)]: $macros macros, $openings openings over them"
