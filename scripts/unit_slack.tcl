source flow/open.tcl
estimate_parasitics -placement

# worst setup slack and the number of failing endpoints under each unit of the top
with_output_to_variable report {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
}
set worst {}
set failing {}
foreach line [split $report \n] {
    if {[lindex $line end] ni {(MET) (VIOLATED)}} {
        continue
    }
    set endpoint [lindex $line 0]
    set slack [lindex $line end-1]
    set unit [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : "top"}]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}
puts [format "%-20s %10s %8s" unit "worst ps" failing]
foreach unit [lsort [dict keys $worst]] {
    puts [format "%-20s %10.1f %8d" $unit [dict get $worst $unit] [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]]
}
