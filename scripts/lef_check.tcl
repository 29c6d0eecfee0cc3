source scripts/open_def.tcl
set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "fault: $message"
}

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

proc um {value} {
    expr {double($value) / $::dbu}
}

# outline
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault [format "size %.3f by %.3f um, the die is %.3f by %.3f um" [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]
}

proc shape {layer box {dx 0} {dy 0}} {
    format "%s %d %d %d %d" $layer [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
}

# pins, shape by shape against the DEF's
set placed {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend placed [$bterm getName] [shape [[$box getTechLayer] getName] $box $x0 $y0]
        }
    }
}
set abstract {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                dict lappend abstract [$mterm getName] [shape [[$box getTechLayer] getName] $box]
            }
        }
    }
}
set edges {}
set mismatched 0
foreach name [lsort -unique [concat [dict keys $placed] [dict keys $abstract]]] {
    set want [expr {[dict exists $placed $name] ? [lsort [dict get $placed $name]] : {}}]
    set have [expr {[dict exists $abstract $name] ? [lsort [dict get $abstract $name]] : {}}]
    if {$want ne $have} {
        if {[incr mismatched] <= 10} {
            fault "pin $name: [llength $have] shapes in the LEF ([lrange $have 0 1]), [llength $want] in the DEF ([lrange $want 0 1])"
        }
        continue
    }
    foreach item $want {
        lassign $item layer xl yl xh yh
        set edge [expr {$xl == 0 ? "west" : $xh == [$die dx] ? "east" : $yh == [$die dy] ? "north" : $yl == 0 ? "south" : "inside"}]
        dict incr edges "$edge $layer"
    }
}
if {$mismatched > 10} {
    fault "[expr {$mismatched - 10}] more pins differ"
}
puts "pin shapes by edge and layer:"
foreach key [lsort [dict keys $edges]] {
    puts [format "  %-8s %-4s %5d" {*}$key [dict get $edges $key]]
}

# obstructions, as one region a layer
set blocked {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
        dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
# the part of a rectangle, given in die coordinates, that no obstruction or supply pin covers
proc uncovered {layer xl yl xh yh} {
    set xl [expr {$xl - $::x0}]
    set yl [expr {$yl - $::y0}]
    set xh [expr {$xh - $::x0}]
    set yh [expr {$yh - $::y0}]
    set region [odb::newSetFromRect $xl $yl $xh $yh]
    if {[dict exists $::blocked $layer]} {
        foreach rect [dict get $::blocked $layer] {
            lassign $rect bxl byl bxh byh
            if {$bxl < $xh && $bxh > $xl && $byl < $yh && $byh > $yl} {
                set region [odb::subtractSet $region [odb::newSetFromRect $bxl $byl $bxh $byh]]
            }
        }
    }
    set area 0
    foreach rect [odb::getRectangles $region] {
        set area [expr {$area + double([$rect dx]) * [$rect dy]}]
    }
    return $area
}

# every macro on each layer that it uses
set macros 0
foreach inst [$block getInsts] {
    set macro [$inst getMaster]
    if {![$macro isBlock]} {
        continue
    }
    set layers {}
    foreach box [$macro getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    foreach mterm [$macro getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set box [$inst getBBox]
    foreach layer [lsort -unique $layers] {
        set open [uncovered $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$open > 0} {
            fault [format "%s is open on %s over %.2f um2" [$inst getName] $layer [expr {$open / $dbu / $dbu}]]
        }
    }
    incr macros
}
puts "macros: $macros checked"

# power straps on the supply layers
foreach layer $supply_layers {
    set straps 0
    set open 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                incr straps
                if {[uncovered $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] > 0} {
                    incr open
                }
            }
        }
    }
    puts "$layer: $straps supply shapes, $open not covered"
    if {$straps == 0 || $open > 0} {
        fault "$open of $straps supply shapes on $layer lie outside the obstructions and supply pins"
    }
}

if {[llength $faults]} {
    fail "[llength $faults] faults in [file tail $::env(LEF_VIEW)] against [file tail $::env(DEF)]"
}
puts "PASS: [file tail $::env(LEF_VIEW)] against [file tail $::env(DEF)]: [dict size $placed] pins, macros and supply layers covered"
