source flow/settings.tcl
set views $::env(VIEWS_DIR)
set sdc_path $views/${design}_shift.sdc
set case_path $::env(FIGURES_DIR)/${design}_shift_case.sdc

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# the hand-off shift SDC with scan_en held by a case value of 1 in place of its false path
set file [open $sdc_path]
set text [read $file]
close $file
set found [regsub -all -line {^set_false_path -from \[get_ports \{scan_en\}\]\s*$} $text {set_case_analysis 1 [get_ports {scan_en}]} text]
if {$found != 1} {
    fail "[file tail $sdc_path] holds $found false paths from scan_en, not one"
}
set file [open $case_path w]
puts -nonewline $file $text
close $file

foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_SS.spef

sta::redirect_string_begin
set failed [catch {read_sdc $case_path} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp -line {^Warning} $messages]} {
    fail "[file tail $case_path] does not read cleanly[expr {$failed ? ": $error" : ""}]"
}

# worst setup and hold slack, and the endpoints left without a required time
set flops {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[regexp {^(.+)/(D|SI)$} [get_full_name $pin] -> cell]} {
        dict set flops $cell 1
    }
}
set flop_count [dict size $flops]
if {$flop_count == 0} {
    fail "no flip-flops in $design"
}
proc measure {name} {
    set line "$name:"
    foreach {side delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            fail "$name: no timed $side path"
        }
        append line [format " %s %.2f ps at %s," $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set listing [sta::redirect_string_end]
    set endpoints [regexp -all -inline -line {\S+$} [regsub {^Warning:[^\n]*\n?} $listing {}]]
    set count 0
    if {[llength $endpoints] && ![regexp {^Warning: There are (\d+) unconstrained endpoints} $listing -> count]} {
        fail "$name: unconstrained endpoints listed without their count"
    }
    if {$count != [llength $endpoints]} {
        fail "$name: $count unconstrained endpoints counted, [llength $endpoints] listed"
    }
    set untimed {}
    foreach endpoint $endpoints {
        if {[regexp {^(.+)/(D|SI)$} $endpoint -> cell]} {
            dict set untimed $cell 1
        }
    }
    puts [format "%s %d of %d flip-flops with an unconstrained data input, %d unconstrained endpoints" \
        $line [dict size $untimed] $::flop_count $count]
}
measure "shift SS, scan_en case 1"

# the hand-off SDC again, for comparison
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
measure "shift SS, scan_en false path"
