source scripts/open_def.tcl

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}
proc driver_master {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [[[$other getInst] getMaster] getName]
        }
    }
    return ""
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

# spares by cluster, each named spare_UNIT_INDEX_PART
set clusters [dict create]
set masters [dict create]
set faults {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_([a-z]+)_([0-9]+))_([a-z_]+?)([0-9]*)$} [$inst getName] -> cluster unit index part]} {
        continue
    }
    set master [[$inst getMaster] getName]
    dict lappend clusters $cluster [list $inst $part]
    if {$part ne "tie"} {
        dict incr masters $master
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ($part eq "flop" && $pin ne "D") || ($part eq "clock_gate" && $pin ne "ENA")} {
            continue
        }
        if {![string match TIELO* [driver_master $iterm]]} {
            lappend faults "[$inst getName]/$pin is not tied low"
        }
    }
    if {$part eq "flop" && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend faults "[$inst getName] is on no scan chain"
    }
}
if {[dict size $clusters] == 0} {
    fail "no spare cells in $::env(DEF)"
}

set out [open $::env(SPARE_LIST) w]
puts $out "Spare cells of $design in [file tail $::env(DEF)], written by scripts/spare_list.tcl\n"
puts $out [format "%-20s %-10s %-9s %8s %8s %8s %6s %6s" cluster unit clock "x um" "y um" "span um" gates flops]
set totals [dict create gates 0 flops 0 clusters 0]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    regexp {^spare_([a-z]+)_} $cluster -> unit
    set xs {}
    set ys {}
    set counts [dict create gate 0 flop 0]
    set clock ""
    foreach entry [dict get $clusters $cluster] {
        lassign $entry inst part
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        dict incr counts $part
        if {$part eq "clock_gate"} {
            set clock [clock_source [[$inst findITerm CLK] getNet]]
        }
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set span [expr {max($x1 - $x0, $y1 - $y0)}]
    puts $out [format "%-20s %-10s %-9s %8s %8s %8s %6d %6d" $cluster $unit $clock [um [expr {($x0 + $x1) / 2}]] \
        [um [expr {($y0 + $y1) / 2}]] [um $span] [dict get $counts gate] [dict get $counts flop]]
    if {$clock eq ""} {
        lappend faults "$cluster has no clock"
    }
    dict incr totals gates [dict get $counts gate]
    dict incr totals flops [dict get $counts flop]
    dict incr totals clusters
}

puts $out [format "\n%-24s %6s" cell count]
foreach master [lsort [dict keys $masters]] {
    puts $out [format "%-24s %6d" $master [dict get $masters $master]]
}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
            && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        incr placed
    }
}
set spares [tcl::mathop::+ {*}[dict values $masters]]
puts $out [format "\n%d spares (%d gates, %d scan flops and their clock gates) in %d clusters, %.2f%% of %d placed cells" \
    $spares [dict get $totals gates] [dict get $totals flops] [dict get $totals clusters] [expr {100.0 * $spares / $placed}] $placed]
close $out
puts [format "spares: %d in %d clusters, %.2f%% of %d placed cells, listed in %s" $spares [dict get $totals clusters] \
    [expr {100.0 * $spares / $placed}] $placed $::env(SPARE_LIST)]

foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    fail "[llength $faults] spare faults"
}
puts "PASS: spare list"
