source scripts/open_def.tcl

switch $::env(FAULT) {
    scan {
        # one flop in the middle of a chain takes its scan input from the flop before it, so the chain
        # loses a flop and the shift check must fail
        set chain [limit FAULT_CHAIN 3]
        set flops {}
        set table [open $::env(SCAN_TABLE)]
        set current -1
        while {[gets $table line] >= 0} {
            if {[regexp {^chain (\d+) } $line -> current]} {
                continue
            }
            if {$current == $chain} {
                lappend flops [lindex [regexp -all -inline {\S+} $line] 1]
            }
        }
        close $table
        if {[llength $flops] < 3} {
            fail "chain $chain has [llength $flops] flops in $::env(SCAN_TABLE)"
        }

        set position [expr {[llength $flops] / 2}]
        set before [$block findInst [lindex $flops [expr {$position - 1}]]]
        set victim [$block findInst [lindex $flops $position]]
        if {$before eq "NULL" || $victim eq "NULL"} {
            fail "flops of chain $chain are missing from $::env(DEF)"
        }
        set scan_input [$victim findITerm SI]
        set net [[$before findITerm SI] getNet]
        $scan_input disconnect
        $scan_input connect $net
        puts "fault: [$victim getName] (chain $chain, flop [expr {$position + 1}]) now shifts from [$net getName]"
    }
    reset {
        # the reset port loses its net, so every flop behind it sees a floating reset
        set port [$block findBTerm [limit RESET_PORT ahb_hresetn]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "no connected port [limit RESET_PORT ahb_hresetn]"
        }
        set net [$port getNet]
        puts "fault: [$port getName] disconnected from [$net getName]"
        $port disconnect
        $net rename "cut_[regsub -all {\W} [$port getName] _]"
    }
    default {
        fail "unknown fault $::env(FAULT)"
    }
}

# a leftover net may carry a port's name (the stitched scan outputs keep their old tie-off nets),
# and the netlist writer would then join it to the port, so such nets are renamed first
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "stale_[regsub -all {\W} [$bterm getName] _]"
    }
}

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
