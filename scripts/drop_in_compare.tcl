lassign $argv corner old_lib new_lib old_insertion new_insertion
set tolerance 5.0
# fF of pin capacitance that a port may gain over the old release
set capacitance_tolerance 0.5

# port arcs of a timing model: key {pin related_pin timing_type early table} to {variables rows columns values},
# and the capacitance of each pin
proc read_model {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set text [string map [list "\\\n" " "] $text]

    set templates [dict create]
    set arcs [dict create]
    set capacitances [dict create]
    set stack {}
    set pin ""
    set direction ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
            lappend stack $kind
            switch $kind {
                lu_table_template {
                    set template $name
                    set group [dict create variables {} index_1 {} index_2 {}]
                }
                pin {
                    set pin $name
                }
                timing {
                    set related ""
                    set type ""
                    set early 0
                }
                cell_rise - cell_fall - rise_constraint - fall_constraint {
                    set table $kind
                    set group [dict create variables {} index_1 {} index_2 {}]
                    if {[dict exists $templates $name]} {
                        set group [dict get $templates $name]
                    }
                }
            }
            continue
        }
        if {$line eq "\}"} {
            set kind [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            switch $kind {
                lu_table_template {
                    dict set templates $template $group
                }
                cell_rise - cell_fall - rise_constraint - fall_constraint {
                    if {$type in {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge}} {
                        dict set arcs [list $pin $related $type $early $table] $group
                    }
                }
            }
            continue
        }
        set kind [lindex $stack end]
        if {[regexp {^(variable_\d)\s*:\s*(\w+)\s*;} $line -> key value] && $kind eq "lu_table_template"} {
            dict lappend group variables $value
        } elseif {[regexp {^(index_\d)\s*\(\s*"([^"]*)"\s*\)} $line -> key value]} {
            dict set group $key [split [string map {" " ""} $value] ,]
        } elseif {[regexp {^values\s*\((.*)\)\s*;$} $line -> body]} {
            set rows {}
            foreach {- row} [regexp -all -inline {"([^"]*)"} $body] {
                lappend rows [split [string map {" " ""} $row] ,]
            }
            dict set group values $rows
        } elseif {$kind eq "pin" && [regexp {^capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
            dict set capacitances $pin $value
        } elseif {$kind eq "pin" && [regexp {^direction\s*:\s*(\w+)} $line -> direction]} {
        } elseif {$kind eq "timing" && [regexp {^related_pin\s*:\s*"?([^";]*)"?\s*;} $line -> related]} {
        } elseif {$kind eq "timing" && [regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {$kind eq "timing" && [regexp {^sdf_cond\s*:} $line]} {
            set early 1
        }
    }
    return [list $arcs $capacitances]
}

# linear in each axis between the two nearest points, and beyond the ends along the last two
proc bracket {axis value} {
    set last [expr {[llength $axis] - 1}]
    if {$last == 0} {
        return {0 0 0.0}
    }
    set i 0
    while {$i < $last - 1 && $value > [lindex $axis [expr {$i + 1}]]} {
        incr i
    }
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    list $i [expr {$i + 1}] [expr {($value - $low) / double($high - $low)}]
}

proc lookup {group point} {
    set values [dict get $group values]
    if {[llength [dict get $group index_1]] == 0} {
        return [lindex $values 0 0]
    }
    lassign [bracket [dict get $group index_1] [lindex $point 0]] i0 i1 f1
    if {[llength [dict get $group index_2]] == 0} {
        set row [lindex $values 0]
        return [expr {(1 - $f1) * [lindex $row $i0] + $f1 * [lindex $row $i1]}]
    }
    lassign [bracket [dict get $group index_2] [lindex $point 1]] j0 j1 f2
    set v00 [lindex $values $i0 $j0]
    set v01 [lindex $values $i0 $j1]
    set v10 [lindex $values $i1 $j0]
    set v11 [lindex $values $i1 $j1]
    expr {(1 - $f1) * ((1 - $f2) * $v00 + $f2 * $v01) + $f1 * ((1 - $f2) * $v10 + $f2 * $v11)}
}

# grid points of a table, each as its values of the template's variables
proc points {group} {
    set values [dict get $group values]
    set found {}
    if {[llength [dict get $group index_1]] == 0} {
        return [list [list {} [lindex $values 0 0]]]
    }
    if {[llength [dict get $group index_2]] == 0} {
        foreach a [dict get $group index_1] value [lindex $values 0] {
            lappend found [list [list $a] $value]
        }
        return $found
    }
    foreach a [dict get $group index_1] row $values {
        foreach b [dict get $group index_2] value $row {
            lappend found [list [list $a $b] $value]
        }
    }
    return $found
}

lassign [read_model $old_lib] old old_capacitances
lassign [read_model $new_lib] new new_capacitances
if {[dict size $old] == 0 || [dict size $old_capacitances] == 0} {
    puts "FAIL: no port arc or pin capacitance in $old_lib"
    exit 1
}
set faults 0

# pin capacitances, clock pins included
set worst_capacitance -inf
set worst_capacitance_pin ""
dict for {pin old_value} $old_capacitances {
    if {![dict exists $new_capacitances $pin]} {
        puts [format "%-18s capacitance missing from the new model" $pin]
        incr faults
        continue
    }
    set gain [expr {[dict get $new_capacitances $pin] - $old_value}]
    if {$gain > $worst_capacitance} {
        set worst_capacitance $gain
        set worst_capacitance_pin $pin
    }
    if {$gain > $capacitance_tolerance} {
        puts [format "%-18s capacitance %.4f fF, was %.4f fF" $pin [dict get $new_capacitances $pin] $old_value]
        incr faults
    }
}
puts [format "worst capacitance gain %+.4f fF at %s over %d pins" $worst_capacitance $worst_capacitance_pin [dict size $old_capacitances]]

# mean clock arrival at the port registers
proc read_means {path} {
    set means [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "mean"} {
            dict set means [lindex $line 1] [lindex $line 3]
        }
    }
    close $file
    return $means
}
set old_means [read_means $old_insertion]
set new_means [read_means $new_insertion]
puts "corner $corner"
puts [format "%-10s %10s %10s %9s" clock "old ps" "new ps" "new-old"]
dict for {clock old_mean} $old_means {
    if {![dict exists $new_means $clock]} {
        puts [format "%-10s %10.1f %10s" $clock $old_mean missing]
        incr faults
        continue
    }
    set new_mean [dict get $new_means $clock]
    set gap [expr {$new_mean - $old_mean}]
    puts [format "%-10s %10.1f %10.1f %+9.1f%s" $clock $old_mean $new_mean $gap [expr {abs($gap) > $tolerance ? "  over" : ""}]]
    if {abs($gap) > $tolerance} {
        incr faults
    }
}
if {[dict size $old_means] == 0} {
    puts "no port register in $old_insertion"
    incr faults
}

# Each arc of the new model at every point of the old table. A setup or hold check and a late
# clock-to-output ask more of the chip when they grow, an early clock-to-output when it shrinks.
puts [format "%-18s %-14s %-5s %-16s %9s %9s %9s" pin check time table "old ps" "new ps" "asks more"]
set compared 0
set worst_by_kind [dict create]
dict for {key old_group} $old {
    lassign $key pin related type early table
    set time [expr {$early ? "early" : "late"}]
    if {![dict exists $new $key]} {
        puts [format "%-18s %-14s %-5s %-16s missing from the new model" $pin $type $time $table]
        incr faults
        continue
    }
    set new_group [dict get $new $key]
    set sign [expr {$early && $type in {rising_edge falling_edge} ? -1 : 1}]
    set old_variables [dict get $old_group variables]
    set new_variables [dict get $new_group variables]
    set worst -inf
    set worst_old 0
    set worst_new 0
    foreach entry [points $old_group] {
        lassign $entry point old_value
        set values [dict create]
        foreach variable $old_variables value $point {
            dict set values $variable $value
        }
        set new_point [lmap variable $new_variables {dict get $values $variable}]
        set new_value [lookup $new_group $new_point]
        set more [expr {$sign * ($new_value - $old_value)}]
        if {$more > $worst} {
            set worst $more
            set worst_old $old_value
            set worst_new $new_value
        }
    }
    incr compared
    set kind "$type $time"
    if {![dict exists $worst_by_kind $kind] || $worst > [lindex [dict get $worst_by_kind $kind] 0]} {
        dict set worst_by_kind $kind [list $worst $pin]
    }
    if {$worst > $tolerance} {
        puts [format "%-18s %-14s %-5s %-16s %9.2f %9.2f %+9.2f" $pin $type $time $table $worst_old $worst_new $worst]
        incr faults
    }
}
dict for {key group} $new {
    if {![dict exists $old $key]} {
        lassign $key pin related type early table
        puts [format "%-18s %-14s %-5s %-16s not in the old model" $pin $type [expr {$early ? "early" : "late"}] $table]
        incr faults
    }
}
dict for {kind entry} $worst_by_kind {
    lassign $entry worst pin
    puts [format "worst %-24s %+7.2f ps at %s" $kind $worst $pin]
}

if {$faults} {
    puts "FAIL: $corner: $faults misses of the drop-in rule ($tolerance ps) over $compared port arcs and [dict size $old_means] clocks"
    exit 1
}
puts "PASS: $corner: $compared port arcs and [dict size $old_means] clocks within $tolerance ps of the old release"
