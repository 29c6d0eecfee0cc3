# Port registers of one leaf net whose clock arrives off release 1.1's by more than
# port_tap_tolerance move onto a buffer of their own, tapped from the leaf net when they are early
# and from the net in front of the leaf buffer when they are late, so that each group of port
# registers keeps release 1.1's arrival and the port arcs built on it. The delays are measured
# on placement estimates against the same estimate before the change, and added to the
# extracted arrivals.
# With the drop-in scenes loaded, the choice goes by the ports' budgets instead: a group is
# tapped where the ports that reach its registers miss their setup or hold budgets, and takes the
# tap and buffer that miss them least, with its arrival kept within port_tap_spread of release
# 1.1's or no further off than before. The clock slew at a register moves its setup and hold
# times, so a tap that keeps the arrival alone could widen the ports' windows.
source flow/port_registers.tcl
set registers [port_registers]

proc read_arrivals {path} {
    set table [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 4 && [string index $line 0] ne "#"} {
            lassign $line name clock ss ff
            dict set table $name [list $ss $ff]
        }
    }
    close $file
    return $table
}
set targets [read_arrivals $port_arrivals]

proc pin_arrival {name scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [get_pins "$name/CLK"]
    }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "port taps: no clock arrival at $name"
    }
    expr {($early + $late) / 2.0}
}

proc group_means {names} {
    set sums {0.0 0.0}
    foreach name $names {
        lset sums 0 [expr {[lindex $sums 0] + [pin_arrival $name func_ss]}]
        lset sums 1 [expr {[lindex $sums 1] + [pin_arrival $name func_ff]}]
    }
    lmap sum $sums {expr {$sum / [llength $names]}}
}

# port registers by the net at their clock pins, each with its release 1.1 arrival
set leaves [dict create]
dict for {name ports} $registers {
    if {![dict exists $targets $name]} {
        error "port taps: $name has no arrival in $port_arrivals"
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $name
}

# errors on the extracted parasitics, before any estimate replaces them
set errors [dict create]
dict for {leaf names} $leaves {
    lassign [group_means $names] mean_ss mean_ff
    set target_ss 0.0
    set target_ff 0.0
    foreach name $names {
        lassign [dict get $targets $name] ss ff
        set target_ss [expr {$target_ss + $ss / [llength $names]}]
        set target_ff [expr {$target_ff + $ff / [llength $names]}]
    }
    dict set errors $leaf [list [expr {$mean_ss - $target_ss}] [expr {$mean_ff - $target_ff}]]
}

# the ports of each group and their slacks in the drop-in scenes, on the extracted parasitics
set by_budget [info exists ::drop_in_scenes]
set group_ports [dict create]
set extracted_slacks [dict create]
if {$by_budget} {
    dict for {leaf names} $leaves {
        set ports {}
        foreach name $names {
            lappend ports {*}[dict get $registers $name]
        }
        set ports [lsort -unique $ports]
        dict set group_ports $leaf $ports
        foreach port $ports {
            if {![dict exists $extracted_slacks $port]} {
                set object [get_ports $port]
                dict set extracted_slacks $port [list [drop_in_port_slack $object max] [drop_in_port_slack $object min]]
            }
        }
    }
}

proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        set object [get_ports $port]
        lappend slacks [drop_in_port_slack $object max] [drop_in_port_slack $object min]
    }
    return $slacks
}

# extracted slacks moved by the change between two estimates
proc moved_slacks {extracted base now} {
    lmap e $extracted b $base n $now {expr {$e == inf || $b == inf || $n == inf ? $e : $e + $n - $b}}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set estimated 0
set tapped 0
dict for {leaf names} $leaves {
    lassign [dict get $errors $leaf] error_ss error_ff
    if {$by_budget} {
        set ports [dict get $group_ports $leaf]
        set extracted [concat {*}[lmap port $ports {dict get $extracted_slacks $port}]]
        if {[drop_in_miss $extracted] == 0 && max(abs($error_ss), abs($error_ff)) <= $port_tap_tolerance} {
            continue
        }
    } elseif {max(abs($error_ss), abs($error_ff)) <= $port_tap_tolerance} {
        continue
    }
    # behind a clock gate the group can only be delayed
    set leaf_net [$block findNet $leaf]
    set leaf_driver [driver_of $leaf_net]
    set tap_nets [list $leaf_net]
    if {$leaf_driver ne "" && [regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
        lappend tap_nets [[$leaf_driver findITerm A] getNet]
    } elseif {$error_ss > 0 || $error_ff > 0} {
        puts [format "port taps: %s, %d registers %+.1f ps at SS and %+.1f ps at FF, late behind %s" \
            $leaf [llength $names] $error_ss $error_ff [expr {$leaf_driver eq "" ? "a port" : [[$leaf_driver getMaster] getName]}]]
        continue
    }

    if {!$estimated} {
        estimate_parasitics -placement
        set estimated 1
    }
    lassign [group_means $names] base_ss base_ff
    set best [expr {max(abs($error_ss), abs($error_ff))}]
    if {$by_budget} {
        set base_slacks [port_slacks $ports]
        set spread [expr {max($best, $port_tap_spread)}]
        set best [expr {[drop_in_miss $extracted] - 1.0}]
    }

    # the new buffer at the middle of the registers it drives
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_trim_cells 0]] port_tap_$tapped]
    $buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block port_tap_clock_$tapped]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach name $names {
        set clock_pin [[$block findInst $name] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $output
    }

    set choice ""
    foreach tap $tap_nets {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        foreach master $clock_trim_cells {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            lassign [group_means $names] new_ss new_ff
            set value [expr {max(abs($error_ss + $new_ss - $base_ss), abs($error_ff + $new_ff - $base_ff))}]
            if {$by_budget} {
                if {$value > $spread} {
                    continue
                }
                set value [drop_in_miss [moved_slacks $extracted $base_slacks [port_slacks $ports]]]
            }
            if {$value < $best} {
                set best $value
                set choice [list $tap $master [expr {$error_ss + $new_ss - $base_ss}] [expr {$error_ff + $new_ff - $base_ff}]]
            }
        }
    }

    if {$choice eq ""} {
        foreach name $names {
            set clock_pin [[$block findInst $name] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $leaf_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        puts [format "port taps: %s, %d registers %+.1f ps at SS and %+.1f ps at FF, kept" \
            $leaf [llength $names] $error_ss $error_ff]
        continue
    }
    lassign $choice tap master after_ss after_ff
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    $buffer swapMaster [[ord::get_db] findMaster $master]
    foreach net [list $leaf_net $tap] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # a leaf buffer left without loads goes
    if {$tap ne $leaf_net && [llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf_driver
        odb::dbNet_destroy $leaf_net
    }
    puts [format "port taps: %s, %d registers %+.1f/%+.1f ps at SS/FF, now %+.1f/%+.1f ps on %s from %s" \
        $leaf [llength $names] $error_ss $error_ff $after_ss $after_ff $master [$tap getName]]
    incr tapped
}
puts "port taps: $tapped groups of port registers on buffers of their own"
