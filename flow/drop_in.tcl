# Port budgets of a drop-in: a mode for each corner in which every port's slack is the slack
# that the timing model of the block being replaced gives it, less drop_in_tolerance. The mode
# is the functional one as written for the layout, with the port delays taken from the clock
# port and inputs switching ideally, as the models are read. Its setup slack turns negative where
# a port's setup requirement or late clock-to-output would grow by more than the tolerance, and
# its hold slack falls under the hold margin where a hold requirement would grow or an early
# clock-to-output shrink by more, so the repairs keep every port arc within the tolerance.
proc read_port_slacks {path} {
    set table [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 6} {
            dict set table [lindex $line 0] [lrange $line 2 end]
        }
    }
    close $file
    return $table
}

set written [file tempfile written_path drop_in.sdc]
close $written
write_sdc -mode func $written_path
set source [open $written_path]
set lines [split [read $source] \n]
close $source
file delete $written_path

# the written constraints without drivers, and each port's delays by side
set kept {}
set delays [dict create]
set skip 0
foreach line $lines {
    if {$skip || [string match set_driving_cell* $line]} {
        set skip [string match {*\\} $line]
        continue
    }
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s.*-clock \[get_clocks \{(\S+)\}\].*-(min|max)\s.*\[get_ports \{(\S+)\}\]\s*$} $line \
            -> direction value clock side port]} {
        dict lappend delays $port [list $direction $clock $side $value]
        continue
    }
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
    lappend kept $line
}

set ::drop_in_scenes {}
foreach {corner slack_table} $drop_in_slacks {
    set slacks [read_port_slacks $slack_table]
    set path [file join [file dirname $::env(FLOW_OUT)] drop_in_$corner.sdc]
    set sdc [open $path w]
    puts $sdc [join $kept \n]
    dict for {port entries} $delays {
        if {![dict exists $slacks $port]} {
            continue
        }
        lassign [dict get $slacks $port] max_rise max_fall min_rise min_fall
        foreach entry $entries {
            lassign $entry direction clock side value
            foreach edge {rise fall} slack [expr {$side eq "max" ? [list $max_rise $max_fall] : [list $min_rise $min_fall]}] {
                if {$slack eq "INF"} {
                    continue
                }
                # a hold repair stops at its margin, which is added back on the early side
                if {$side eq "max"} {
                    set budget [expr {$value + $slack - $drop_in_tolerance}]
                } else {
                    set budget [expr {$value - $slack + $drop_in_tolerance + $routed_hold_margin}]
                }
                puts $sdc [format "set_%s_delay %.3f -clock \[get_clocks {%s}\] -%s -%s -add_delay \[get_ports {%s}\]" \
                    $direction $budget $clock $edge $side $port]
            }
        }
    }
    close $sdc

    set scene drop_in_[string tolower $corner]
    read_sdc -mode $scene $path
    define_scene $scene -mode $scene -liberty [expr {$corner eq "FF" ? $fast_libs : $slow_libs}]
    lappend ::drop_in_scenes $scene
}
set_scene func_ss

# worst slack of a port's paths in the drop-in scenes, late or early
proc drop_in_port_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst inf
    foreach end [find_timing_paths $direction $port -path_delay $side -scenes $::drop_in_scenes \
            -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

# how far a set of ports misses its budgets, from their setup and hold slacks in the drop-in
# scenes, summed in ps: setup under zero, and hold under the hold margin by more than the setup
# slack that the hold repair may spend on padding
proc drop_in_miss {slacks} {
    set miss 0.0
    foreach {setup hold} $slacks {
        set short [expr {max(0.0, $::routed_hold_margin - $hold) - max(0.0, $setup)}]
        set miss [expr {$miss + max(0.0, -$setup) + max(0.0, $short)}]
    }
    return $miss
}

# a port's setup and hold slacks in the drop-in scenes as slacks under the drop-in rule itself,
# whose tolerance is drop_in_rule where the scenes allow drop_in_tolerance
proc drop_in_rule_slacks {setup hold} {
    set spare [expr {$::drop_in_rule - $::drop_in_tolerance}]
    list [expr {$setup == inf ? inf : $setup + $spare}] \
        [expr {$hold == inf ? inf : $hold - $::routed_hold_margin + $spare}]
}
