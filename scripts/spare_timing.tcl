source scripts/open_def.tcl

# The timer takes a clock gate's output as constant 0 once its functional enable is tied low,
# whatever its test enable does, so the spare flip-flops get no clock in scan shift. Here each
# spare clock gate's enable moves onto a net of its own with no driver, so that the timer
# propagates the clock through it, and the shift paths into, between and out of the spare
# flip-flops are timed. SPARE_KEEP_TIE=1 leaves the ties, which must fail.
set corner $::env(CORNER)
foreach lib [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
set ::clock_tree_built 1

set gates {}
foreach inst [$block getInsts] {
    if {[string match spare_*_clock_gate [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    fail "no spare clock gate in $::env(DEF)"
}
if {![info exists ::env(SPARE_KEEP_TIE)]} {
    foreach gate $gates {
        set enable [$gate findITerm ENA]
        $enable disconnect
        $enable connect [odb::dbNet_create $block [$gate getName]_enable_free]
    }
}

read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# the spare flip-flops, and the scan inputs that their outputs reach
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        lappend flops [$inst getName]
    }
}
set faults 0
set unclocked 0
foreach flop $flops {
    if {[llength [get_property [get_pins $flop/CLK] clocks]] == 0} {
        incr unclocked
    }
}
if {$unclocked} {
    puts "spare timing: $unclocked of [llength $flops] spare flip-flops have no clock"
    incr faults
}

# worst slack through each spare flip-flop's scan input and output
set side [expr {$corner eq "FF" ? "min" : "max"}]
set worst inf
set worst_pin ""
set paths 0
foreach flop $flops {
    foreach pin [list $flop/SI $flop/QN] {
        set slack [get_property [get_pins $pin] slack_$side]
        if {![string is double -strict $slack] || $slack eq "INF" || abs($slack) > 1e20} {
            puts "spare timing: no timed path through $pin"
            incr faults
            continue
        }
        incr paths
        if {$slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
}
if {$paths} {
    puts [format "spare timing: %s %s through %d pins of %d spare flip-flops, worst %.2f ps at %s" \
        $corner [expr {$side eq "max" ? "setup" : "hold"}] $paths [llength $flops] $worst $worst_pin]
}
if {$paths && $worst < 0} {
    incr faults
}
if {$faults} {
    fail "spare timing at $corner in $::env(SDC)"
}
puts "PASS: spare timing at $corner, every path into and out of the spare flip-flops timed and met"
