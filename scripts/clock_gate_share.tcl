source scripts/open_def.tcl

# a flop is gated when a clock gate lies between it and the clock port, through buffers
proc gated {net} {
    if {[info exists ::gated_net($net)]} {
        return $::gated_net($net)
    }
    set result 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set result 1
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set input [$driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set result [gated [$input getNet]]
            }
        }
    }
    set ::gated_net($net) $result
    return $result
}

set flops 0
set behind_gates 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    incr flops
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [gated $clock]} {
        incr behind_gates
    }
}
if {$flops == 0} {
    fail "no flops in $::env(DEF)"
}
set share [expr {100.0 * $behind_gates / $flops}]
puts [format "clock gates: %d of %d flops, %.1f%%" $behind_gates $flops $share]
if {$share < [limit CLOCK_GATE_MIN_PCT 90]} {
    fail [format "gated share %.1f%% is under %s%%" $share [limit CLOCK_GATE_MIN_PCT 90]]
}
puts "PASS: clock gate share"
