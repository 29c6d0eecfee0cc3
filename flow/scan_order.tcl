# Each chain keeps its flops, but within it they are grouped by the clock gate that clocks them,
# the groups in the order in which the chain first reached them. In each group the leaf nets of
# the tree follow one another from the latest mean clock arrival at FF to the earliest, and the
# flops of one leaf keep their order by place. A shift path then mostly launches at or after its
# capture clock, so hold repair has little to pad on the scan inputs, where a hold cell would
# switch with the flop's functional output. Sorting single flops by arrival padded less, but the
# chain's wires grew by more than the hold cells saved.
set block [ord::get_db_block]

proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the flop whose SI a net reaches, through buffers and inverters
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set flop [chain_next [[$inst findITerm Y] getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

# the clock gate in front of a clock net, through the tree's buffers and inverters
proc gate_of {net} {
    if {[info exists ::gate_cache($net)]} {
        return $::gate_cache($net)
    }
    set gate ""
    set driver [chain_driver $net]
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$driver getName]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set gate [gate_of [[$driver findITerm A] getNet]]
        }
    }
    set ::gate_cache($net) $gate
    return $gate
}

proc arrival_ff {inst} {
    with_output_to_variable text {
        report_arrival -scene shift_ff -digits 3 [get_pins "[$inst getName]/CLK"]
    }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan order: no clock arrival at [$inst getName]"
    }
    expr {($early + $late) / 2.0}
}

# drivers left without loads once the scan inputs move, such as a buffer that fed one of them
proc drop_unloaded {inst} {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
        return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set driver [chain_driver $input]
    if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        drop_unloaded $driver
    }
}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set input_net [[$head findITerm SI] getNet]
    set flops {}
    set flop $head
    while {$flop ne ""} {
        lappend flops $flop
        set flop [chain_next [[$flop findITerm QN] getNet]]
    }
    set gate [$block findInst scan_out_gate_$chain]

    set groups [dict create]
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend groups [gate_of $leaf] [list $flop [$leaf getName] [arrival_ff $flop]]
    }
    set ordered {}
    dict for {group members} $groups {
        set leaves [dict create]
        foreach entry $members {
            lassign $entry flop leaf arrival
            dict lappend leaves $leaf $flop
            dict lappend arrivals $leaf $arrival
        }
        set means {}
        dict for {leaf times} $arrivals {
            lappend means [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
        unset arrivals
        foreach entry [lsort -real -decreasing -index 1 $means] {
            lappend ordered {*}[dict get $leaves [lindex $entry 0]]
        }
    }

    # the chain's ends stay where the stitch put them, next to the scan ports
    set tail [lindex $flops end]
    set ordered [concat [list $head] [lsearch -all -inline -not -exact $ordered $head]]
    set ordered [concat [lsearch -all -inline -not -exact $ordered $tail] [list $tail]]

    set stale {}
    set previous $input_net
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        set old [$scan_input getNet]
        if {$old ne $previous} {
            set driver [chain_driver $old]
            $scan_input disconnect
            $scan_input connect $previous
            if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                lappend stale [$driver getName]
            }
            incr moved
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set output [$gate findITerm A]
    if {[$output getNet] ne $previous} {
        set driver [chain_driver [$output getNet]]
        $output disconnect
        $output connect $previous
        if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            lappend stale [$driver getName]
        }
    }
    foreach name [lsort -unique $stale] {
        set driver [$block findInst $name]
        if {$driver ne "NULL"} {
            drop_unloaded $driver
        }
    }
    puts "scan order: chain $chain has [llength $ordered] flops in [dict size $groups] clock-gate groups"
}
puts "scan order: $moved scan inputs moved"
