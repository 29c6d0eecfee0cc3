source scripts/open_def.tcl

proc clock_source {net} {
    if {[info exists ::clock_of($net)]} {
        return $::clock_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$source ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
                set source [clock_source [$input getNet]]
            }
        }
    }
    set ::clock_of($net) $source
    return $source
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

# chain elements that a net reaches through buffers, inverters and the scan output gates,
# each as a list of kind (flop or port), object and the number of inverters on the way
proc next_element {net port} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            lappend found [list port $bterm 0]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        set passes [expr {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $cell]}]
        # an AND with scan_en passes the chain in shift
        if {$pin in {A B} && [regexp {^AND2x} $cell]} {
            set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
            set passes [expr {$other ne "NULL" && [driven_from $other scan_en]}]
        }
        if {$pin eq "SI"} {
            lappend found [list flop $inst 0]
        } elseif {$passes} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            foreach element [next_element $output $port] {
                lassign $element kind object inversions
                if {[regexp {^(INV|CKINV)} $cell]} {
                    incr inversions
                }
                lappend found [list $kind $object $inversions]
            }
        }
    }
    return $found
}

set out_dir [limit SCAN_DIR build/flow]
file mkdir $out_dir
set chains {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "$scan_in is not connected"
    }

    set net [$port getNet]
    set head_inversions 0
    set flops {}
    set domains {}
    set seen {}
    while 1 {
        set next [next_element $net $scan_out]
        if {[llength $next] != 1} {
            fail "chain $chain forks or stops after [llength $flops] flops ([llength $next] elements follow)"
        }
        lassign [lindex $next 0] kind object inversions
        if {[llength $flops] == 0} {
            set head_inversions [expr {$inversions % 2}]
        } else {
            lset flops end 3 [expr {([lindex $flops end 3] + $inversions) % 2}]
        }
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $seen [$object getName]]} {
            fail "chain $chain loops at [$object getName]"
        }
        dict set seen [$object getName] 1
        set master [[$object getMaster] getName]
        set pin QN
        set inverts 1
        if {[set output [$object findITerm QN]] eq "NULL"} {
            set pin Q
            set inverts 0
            set output [$object findITerm Q]
        }
        lappend flops [list [$object getName] $master $pin $inverts]
        dict set domains [clock_source [[$object findITerm CLK] getNet]] 1
        set net [$output getNet]
        if {$net eq "NULL"} {
            fail "[$object getName] drives nothing"
        }
    }
    if {[dict size $domains] != 1} {
        fail "chain $chain is clocked from [dict keys $domains]"
    }
    set parity $head_inversions
    foreach flop $flops {
        incr parity [lindex $flop 3]
    }
    lappend chains [list $chain $scan_in $scan_out [dict keys $domains] [llength $flops] [expr {$parity % 2}] $head_inversions $flops]
    incr stitched [llength $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    fail "chains hold $stitched of $scan_flops scan flops"
}

# scan DEF for the hand-off
set scandef [open $out_dir/$design.scandef w]
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;\n"
puts $scandef "SCANCHAINS [llength $chains] ;\n"
foreach entry $chains {
    lassign $entry chain scan_in scan_out clock length parity head flops
    puts $scandef "- chain$chain\n  + PARTITION $clock\n  + START PIN $scan_in\n  + ORDERED"
    foreach flop $flops {
        lassign $flop name master pin
        puts $scandef "    $name ( IN SI ) ( OUT $pin )"
    }
    puts $scandef "  + STOP PIN $scan_out ;\n"
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $scandef

# chain table: a line a chain, then a line a flop with its cell, output pin and whether the path
# from it to the next element inverts
set table [open $out_dir/$design.scanchains w]
foreach entry $chains {
    lassign $entry chain scan_in scan_out clock length parity head flops
    puts $table "chain $chain $scan_in $scan_out $clock length $length inverts $parity input_inverts $head"
    set index 0
    foreach flop $flops {
        puts $table "  [incr index] [join $flop]"
    }
}
close $table

foreach entry $chains {
    lassign $entry chain scan_in scan_out clock length parity
    puts [format "chain %d: %-12s -> %-13s %-8s %5d flops, output %s" $chain $scan_in $scan_out $clock $length \
        [expr {$parity ? "inverted" : "true"}]]
}
puts "PASS: $stitched scan flops in [llength $chains] chains, written to $out_dir/$design.scandef and $design.scanchains"
