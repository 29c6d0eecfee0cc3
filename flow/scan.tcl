source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc unscanned {name} {
    foreach pattern $::unscanned_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# a tie-off or buffer that no longer drives anything goes, with its net, and so on back along a buffer's input.
# Synthesis drives the unstitched scan outputs through buffers named like the ports, which would read as
# a second driver of each port once the chains take them over.
proc drop_if_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF)} $master]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        drop_if_unloaded $input
    }
}

switch $::env(FLOW_STEP) {
    swap {
        # plain flops become scan flops of the same drive and threshold
        set swapped 0
        set flops {}
        foreach inst [$block getInsts] {
            if {[regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> cell vt]
                    && [dict exists $scan_swap $cell] && ![unscanned [$inst getName]]} {
                lappend flops [list $inst [$db findMaster [dict get $scan_swap $cell]_ASAP7_75t_$vt]]
            }
        }
        foreach entry $flops {
            lassign $entry inst scan_master
            set name [$inst getName]
            set nets {}
            foreach pin {CLK D QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $scan_master $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$inst findITerm $pin] connect $net
                }
            }
            [$inst findITerm SE] connect $scan_enable
            incr swapped
        }
        puts "scan: $swapped flops swapped"

        # every clock gate opens in shift, also those that synthesis inferred with SE tied low
        set gates 0
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set test_enable [$inst findITerm SE]
                set tied [$test_enable getNet]
                if {$tied ne $scan_enable} {
                    $test_enable disconnect
                    $test_enable connect $scan_enable
                    drop_if_unloaded $tied
                    incr gates
                }
            }
        }
        puts "scan: $gates clock gates moved to scan_en"
    }
    stitch {
        # clock domain of each scan flop, traced back through clock gates and buffers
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
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    set name [[$input getMTerm] getName]
                    if {[$input isInputSignal] && $name in {CLK A} && [$input getNet] ne "NULL"} {
                        set source [clock_source [$input getNet]]
                    }
                }
            }
            set ::clock_of($net) $source
            return $source
        }

        if {[llength $spare_units]} {
            source flow/spares.tcl
        }

        set fab_flops {}
        set core_flops {}
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            set source [clock_source [[$inst findITerm CLK] getNet]]
            lassign [$inst getLocation] x y
            switch $source {
                fab_clk { lappend fab_flops [list $inst $x $y] }
                core_clk { lappend core_flops [list $inst $x $y] }
                default { error "scan: [$inst getName] is clocked from '$source'" }
            }
        }

        # core flops in equal slices from west to east, each walked in rows that turn at each end
        set core_chains [expr {$scan_chains - 1}]
        set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
        set core_flops [lsort -integer -index 1 $core_flops]
        set chains [lrepeat $scan_chains {}]
        lset chains $fab_chain $fab_flops
        set chain 0
        for {set first 0} {$first < [llength $core_flops]} {incr first $per_chain} {
            if {$chain == $fab_chain} {
                incr chain
            }
            set slice [lrange $core_flops $first [expr {$first + $per_chain - 1}]]
            lset chains $chain $slice
            incr chain
        }

        set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
        set core [$block getCoreArea]
        for {set chain 0} {$chain < $scan_chains} {incr chain} {
            set ordered {}
            foreach entry [lindex $chains $chain] {
                lassign $entry inst x y
                set band [expr {$y / $band_height}]
                lappend ordered [list $inst [expr {$band % 2 ? -$x : $x}] $band]
            }
            set ordered [lsort -integer -index 1 $ordered]
            set ordered [lsort -integer -index 2 $ordered]

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                [$block findBTerm "scan_in\[$chain\]"] connect $previous
            }
            foreach entry $ordered {
                set inst [lindex $entry 0]
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $previous
                }
            }

            # The scan output leaves its tie-off for an AND of the last flop with scan_en, so that
            # it reads 0 in functional mode as in the RTL, where the last flop may have no reset.
            set port [$block findBTerm "scan_out\[$chain\]"]
            set tied [$port getNet]
            $port disconnect
            drop_if_unloaded $tied
            set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect $scan_enable
            set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
            [$gate findITerm Y] connect $gated
            $port connect $gated

            # next to the port, for detailed placement to legalize
            set pin [$port getBBox]
            set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
            set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            puts "scan: chain $chain has [llength $ordered] flops"
        }
    }
}

if {$::env(FLOW_STEP) eq "stitch"} {
    global_connect
}

source flow/save.tcl
