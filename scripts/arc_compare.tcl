lassign $argv flat_path model_path
set tolerance 0.5
set columns {{setup rise} {setup fall} {hold rise} {hold fall}}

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

set differences 0
set compared 0
puts [format "%-16s %-11s %9s %9s %8s" port check flat model model-flat]
dict for {port values} $flat {
    if {![dict exists $model $port]} {
        puts [format "%-16s %-11s missing from the model" $port ""]
        incr differences
        continue
    }
    foreach column $columns flat_slack [lrange $values 1 end] model_slack [lrange [dict get $model $port] 1 end] {
        if {$flat_slack eq "INF" && $model_slack eq "INF"} {
            continue
        }
        incr compared
        if {$flat_slack eq "INF" || $model_slack eq "INF"} {
            set gap "no path"
        } elseif {abs($model_slack - $flat_slack) > $tolerance} {
            set gap [format %+.2f [expr {$model_slack - $flat_slack}]]
        } else {
            continue
        }
        puts [format "%-16s %-11s %9s %9s %8s" $port $column $flat_slack $model_slack $gap]
        incr differences
    }
}
if {$differences} {
    puts "FAIL: $differences of $compared port checks differ by more than $tolerance ps"
    exit 1
}
puts "PASS: $compared port checks of the model within $tolerance ps of the flat netlist"
