source scripts/open_def.tcl

set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "fault: $message"
}
proc um {value} {
    expr {double($value) / $::dbu}
}

# utilization at the start, from the floorplan's DEF
set start_check [list env DEF=$::env(START_DEF) [info nameofexecutable] -no_splash -exit scripts/utilization.tcl]
if {[catch {exec {*}$start_check} output]} {
    fault "utilization at the start: [lindex [split [string trim $output] \n] end]"
} else {
    puts [lindex [split [string trim $output] \n] end-1]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$core dy]) / [$core dx]}]
if {abs($ratio - $aspect_ratio) > 0.02} {
    fault [format "core is %.3f tall to 1 wide, not %s" $ratio $aspect_ratio]
}

# the 2048x39 memories upright on the south edge, sample memories west of grid memories, each pair
# facing one band, and the channel between the groups wide enough for the bands that face it and
# the pipeline input
set layouts {
    3 {u_sample0 MY u_sample1 R0 u_grid0 R0 u_grid1 MY}
    4 {u_sample0 MY u_sample1 R0 u_grid0 R0 u_grid1 MY u_grid2 R0}
    5 {u_sample0 MY u_sample1 R0 u_sample2 MY u_grid0 R0 u_grid1 MY u_grid2 R0}
}
set antennas [limit ANTENNAS 4]
set expected [dict get $layouts $antennas]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        lappend memories $inst
    }
}
if {[llength $memories] != [llength $expected] / 2} {
    fault "[llength $memories] fakeram7_2048x39 in the layout, [expr {[llength $expected] / 2}] at $antennas antennas"
}
set previous_x -1
set previous_east 0
set previous_orientation ""
set ram_top 0
foreach {name orientation} $expected {
    set found {}
    foreach inst $memories {
        if {[regexp "(^|\\.)${name}(\\.|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fault "[llength $found] fakeram7_2048x39 match $name"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fault "$name is [$inst getOrient], not $orientation"
    }
    if {[$box yMin] != [$core yMin]} {
        fault [format "%s stands %.3f um above the south core edge" $name [um [expr {[$box yMin] - [$core yMin]}]]]
    }
    if {[$box xMin] <= $previous_x} {
        fault "$name is out of the west to east order"
    }
    if {$name eq "u_grid0"} {
        set channel [um [expr {[$box xMin] - $previous_east}]]
        set facing [expr {($previous_orientation eq "MY") + ($orientation eq "R0")}]
        set room [limit INPUT_WIDTH $input_width]
        set needed [expr {$facing * $memory_band + $room}]
        puts [format "channel between sample and grid memories: %.3f um, needs %.3f um: %d x %.3f um of facing bands and %.3f um for the pipeline input" \
            $channel $needed $facing $memory_band $room]
        if {$channel < $needed - 0.001} {
            fault [format "the channel between sample and grid memories is %.3f um wide, under %.3f um" $channel $needed]
        }
    }
    set previous_x [$box xMin]
    set previous_east [$box xMax]
    set previous_orientation $orientation
    set ram_top [expr {max($ram_top, [$box yMax])}]
}
foreach name {u_dl512 u_dl256 u_dl128 u_dl64} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *${name}* [$inst getName]]} {
            if {[[$inst getBBox] yMin] < $ram_top} {
                fault "$name is not north of the 2048x39 memories"
            }
            if {[$inst getOrient] ni {R0 MY}} {
                fault "$name is [$inst getOrient]"
            }
        }
    }
}

# keep-outs, with no rows in a macro halo and a soft band on each pin edge
set rows [$block getRows]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu) - 1}]
    foreach row $rows {
        set r [$row getBBox]
        if {[$r xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$r xMax] && [$r yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$r yMax]} {
            fault "[$row getName] runs into the halo of [$inst getName]"
            break
        }
    }
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set band [expr {[[$inst getMaster] getName] eq "fakeram7_2048x39" ? $memory_band : $pin_band}]
    set reach [expr {2 * $macro_halo * $dbu}]
    set banded 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        set touches [expr {abs([$b xMin] - $pin_x) < $reach || abs([$b xMax] - $pin_x) < $reach}]
        if {[$blockage isSoft] && $touches && [$b yMin] <= [$box yMin] && [$b yMax] >= [$box yMax]
                && [$b getDX] >= ($band - 2 * $macro_halo - 1) * $dbu} {
            set banded 1
        }
    }
    if {!$banded} {
        fault "[$inst getName] has no soft band on its pin edge"
    }
}

# pins by edge
set edges [dict create]
foreach pattern $west_pins { dict set edges $pattern west }
foreach pattern $east_pins { dict set edges $pattern east }
foreach pattern $north_pins { dict set edges $pattern north }
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    dict for {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set wanted $edge
        }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set at [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$wanted eq ""} {
        fault "$name belongs to no interface"
    } elseif {$at ne $wanted} {
        fault "$name is on the $at edge, not $wanted"
    }
}

# signals up to M7, M8 and M9 for supplies only, block supply pins on M9
set top_signal [lindex [split $signal_layers -] 1]
if {$top_signal ne "M7"} {
    fault "signal layers end at $top_signal"
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] in $supply_layers} {
                        fault "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
    } else {
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
        if {"M9" ni $pin_layers} {
            fault "[$net getName] has no block pin on M9"
        }
    }
}

# scan chains, traced from scan_in through SI and QN to scan_out, buffers included
proc unscanned {name} {
    foreach pattern $::unscanned_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
                    return [clock_source [$input getNet]]
                }
            }
        }
    }
    return ""
}
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set flop [next_flop [[$inst findITerm Y] getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}
# whether a net follows a port, through buffers and pairs of inverters
proc driven_from {net port {inverted 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [expr {!$inverted}]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            set input [[$inst findITerm A] getNet]
            if {$input eq "NULL"} {
                return 0
            }
            return [driven_from $input $port [expr {$inverted ^ [regexp {^(INV|CKINV)} $cell]}]]
        }
    }
    return 0
}
# the scan outputs leave through an AND with scan_en
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        set passes [expr {$pin eq "A" && [regexp {^(BUF|INV|HB)} $cell]}]
        if {$pin in {A B} && [regexp {^AND2x} $cell]} {
            set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
            set passes [expr {$other ne "NULL" && [driven_from $other scan_en]}]
        }
        if {$passes} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set chain_count [limit SCAN_CHAINS $scan_chains]
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$port getNet]
    set domains {}
    set length 0
    while {[set flop [next_flop $net]] ne ""} {
        incr length
        dict set domains [clock_source [[$flop findITerm CLK] getNet]] 1
        if {[unscanned [$flop getName]]} {
            fault "chain $chain holds the synchronizer flop [$flop getName]"
        }
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} {
            fault "chain $chain does not end"
            break
        }
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
        fault "chain $chain does not end on scan_out\[$chain\]"
    }
    if {[dict size $domains] != 1} {
        fault "chain $chain spans the clocks [dict keys $domains]"
    }
    lappend lengths "$chain:[dict keys $domains]:$length"
    incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan chains: $lengths"
if {$stitched != $scan_flops} {
    fault "chains hold $stitched of $scan_flops scan flops"
}
if {$chain_count != $scan_chains} {
    fault "$chain_count chains traced, the flow stitches $scan_chains"
}

if {[llength $faults]} {
    fail "[llength $faults] floorplan or scan faults"
}
puts "PASS: floorplan and scan"
