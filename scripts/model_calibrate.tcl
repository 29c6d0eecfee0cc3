lassign $argv raw_path flat_path model_path out_path
set tolerance 0.5

proc read_table {path} {
    set table {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 6} {
            dict set table [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
    return $table
}
set flat [read_table $flat_path]
set model [read_table $model_path]

# model slack less flat slack, by port, side and edge, where it exceeds the tolerance
set offsets {}
dict for {port values} $flat {
    if {![dict exists $model $port]} {
        continue
    }
    foreach key {{max rise} {max fall} {min rise} {min fall}} flat_slack [lrange $values 1 end] model_slack [lrange [dict get $model $port] 1 end] {
        if {$flat_slack ne "INF" && $model_slack ne "INF" && abs($model_slack - $flat_slack) > $tolerance} {
            dict set offsets $port {*}$key [expr {$model_slack - $flat_slack}]
        }
    }
}

proc shifted {line offset} {
    set parts [split $line \"]
    for {set i 1} {$i < [llength $parts]} {incr i 2} {
        set numbers [lmap value [split [lindex $parts $i] ,] {
            set value [format %.2f [expr {$value + $offset}]]
            regsub {\.?0+$} $value {} value
            expr {$value in {"" "-" "-0"} ? 0 : $value}
        }]
        lset parts $i [join $numbers ,]
    }
    join $parts \"
}

# Checks at an input and late arcs at an output move by the offset, early arcs at an output
# (the groups with an sdf_cond) against it.
set source [open $raw_path]
set target [open $out_path w]
set pin ""
set offset 0
foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set type ""
        set early 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
        set edge [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
        set side [expr {[string match hold_* $type] || ($direction eq "output" && $early) ? "min" : "max"}]
        set offset 0
        if {[dict exists $offsets $pin $side $edge] && ($type in {setup_rising setup_falling hold_rising hold_falling}
                || ($direction eq "output" && $type in {rising_edge falling_edge}))} {
            set offset [dict get $offsets $pin $side $edge]
            if {$direction eq "output" && $side eq "min"} {
                set offset [expr {-$offset}]
            }
            puts [format "%-16s %-12s %-4s %-16s %+.2f ps" $pin $type [expr {$side eq "max" ? "late" : "early"}] $table $offset]
        }
    } elseif {[regexp {^\s*\}} $line]} {
        set offset 0
    }
    if {$offset != 0 && [string match *\"* $line]} {
        set line [shifted $line $offset]
    }
    puts $target $line
}
close $source
close $target
