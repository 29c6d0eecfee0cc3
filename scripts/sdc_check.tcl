source flow/settings.tcl
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_path $views/${design}_$mode.sdc
# The flow times its four scenes in one session, which moved the worst setup slack at SS by
# 0.7 ps on the layout of run signoff-12; the flow's own constraints timed one scene a session,
# as here, gave the hand-off SDC's slack exactly.
set tolerance 1.0

# The router's timer and the static timer differ on some arcs of complex cells (OA332x2 from A1
# falling read 71.9 against 60.9 ps at the same slew and load), so the figures are compared with
# the flow's report only in the router's timer. In the static timer the SDC must read cleanly,
# and its figures are printed.
set compare [expr {$::env(SDC_TIMER) eq "router"}]

# the SDC may name no file, since it must read with the netlist and the kit alone
set file [open $sdc_path]
set text [read $file]
close $file
set sourced [regexp -all -line {^\s*(source|read_sdc|package|load)\s} $text]
set paths [regexp -all {\s/[\w.-]+/} $text]
if {$sourced || $paths} {
    puts "FAIL: $mode $corner: ${design}_$mode.sdc reads other files ($sourced commands, $paths absolute paths)"
    exit 1
}

foreach lib [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# every warning while reading the SDC counts as a fault, because an unread line changes the timing
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_path} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line {^Warning} $messages]
if {$failed || $warnings} {
    puts "FAIL: $mode $corner: ${design}_$mode.sdc does not read cleanly ($warnings warnings[expr {$failed ? ", $error" : ""}])"
    exit 1
}

# worst setup and hold against the flow's own report of the same layout
set report [open $::env(FLOW_TIMING)]
set flow {}
while {[gets $report line] >= 0} {
    if {[regexp {^(\w+)_(ss|ff)\s+(setup|hold)\s+(\S+)\s+ps} $line -> scene_mode scene_corner side slack]} {
        dict set flow $scene_mode [string toupper $scene_corner] $side $slack
    }
}
close $report

set status 0
foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        puts "FAIL: $mode $corner $side: no timed path"
        set status 1
        continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $flow $mode $corner $side]} {
        puts "FAIL: $mode $corner $side: no figure in $::env(FLOW_TIMING)"
        set status 1
        continue
    }
    set reference [dict get $flow $mode $corner $side]
    set line [format "%s %s %s: %.2f ps, flow %.1f ps, at %s" $mode $corner $side $slack $reference $endpoint]
    if {!$compare} {
        puts "static timer: $line"
    } elseif {abs($slack - $reference) > $tolerance} {
        puts "FAIL: $line"
        set status 1
    } else {
        puts "PASS: $line"
    }
}
exit $status
