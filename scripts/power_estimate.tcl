source flow/settings.tcl
suppress_message STA 1212

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc limit {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

foreach name {DEF SAIF TABLE} {
    if {[limit $name ""] eq ""} {
        fail "$name is not set"
    }
}
foreach name {DEF SAIF SPEF} {
    if {[limit $name ""] ne "" && ![file readable $::env($name)]} {
        fail "cannot read $name $::env($name)"
    }
}

# typical corner, both threshold flavours
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*]] {
        read_liberty $lib
    }
}

# The static timer gives no activity to an output behind a rising_edge arc of a cell without
# state, which leaves the macros' read nets at zero switching. Each macro is read from a copy
# beside the table whose read arc is combinational, which changes no power table.
foreach macro $macro_masters {
    set source [open $platform/lib/NLDM/$macro.lib]
    set text [read $source]
    close $source
    if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text] != 1} {
        fail "$macro.lib does not have exactly one rising_edge arc"
    }
    set copy [file join [file dirname $::env(TABLE)] $macro.lib]
    set sink [open $copy w]
    puts -nonewline $sink $text
    close $sink
    read_liberty $copy
}
read_def $::env(DEF)
set block [ord::get_db_block]

# A placed layout has no clock tree yet, and its clocks stay ideal. Once the tree is in, the
# port net of core_clk drives a few buffers instead of every register.
set clock_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads < 64}]
read_sdc constraints/func.sdc
puts [format "clock tree: %s (core_clk port net has %d loads)" \
    [expr {$::clock_tree_built ? "built, clocks propagated" : "none, ideal clocks"}] $clock_loads]

# wire values as in the flow
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_wire_layer

set started [clock seconds]
set parasitics [limit PARASITICS placement]
if {[limit SPEF ""] ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} elseif {$parasitics eq "global_route"} {
    # The router keeps nets that already have wires, so a routed stage loses them here, in
    # memory only, and is routed afresh.
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    if {$cleared > 0} {
        puts "global route: wires of $cleared routed nets dropped"
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    fail "PARASITICS must be placement or global_route, not $parasitics"
}
puts "parasitics: $parasitics ([expr {[clock seconds] - $started}] s)"

# The reader looks instance names up as written, and the layout keeps only the brackets of a
# flat register name escaped (u_egress.credit\[0\]$_SDFF_PP0_). The SAIF escapes dots and dollar
# signs as well, so they are unescaped in a copy, or no register would be found.
set source [open $::env(SAIF)]
set saif [file join [file dirname $::env(TABLE)] workload.saif]
set sink [open $saif w]
while {[gets $source line] >= 0} {
    if {[string match "(INSTANCE *" $line]} {
        set line [string map {\\. . \\$ $} $line]
    }
    puts $sink $line
}
close $source
close $sink

# workload activity
read_saif -scope [limit SAIF_SCOPE dssm_tb/dut] $saif

set pins 0
set missing 0
set unannotated [open [file rootname $::env(TABLE)].unannotated w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user saif vcd}} {
            incr missing
            puts $unannotated [get_full_name $pin]
        }
    }
}
close $unannotated
set share [expr {$pins ? 100.0 * ($pins - $missing) / $pins : 0.0}]
puts [format "activity: %d of %d connected cell pins from the workload (%.2f%%)" [expr {$pins - $missing}] $pins $share]
if {$share < [limit ACTIVITY_MIN_PCT 95]} {
    fail [format "only %.2f%% of the pins have workload activity" $share]
}

report_power -digits 5

# one row per leaf instance, in the power check's columns
set table [open $::env(TABLE).new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        set power {0.0 0.0 0.0 0.0}
    } else {
        set power [sta::instance_power $inst [sta::cmd_scene]]
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
    set sums [lmap sum $sums value $power {expr {$sum + $value}}]
}
close $table
file rename -force $::env(TABLE).new $::env(TABLE)

lassign $sums internal switching leakage total
puts [format "estimate: %.3f mW in all (internal %.3f, switching %.3f, leakage %.3f), Liberty power of macros included, locked macro power not" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts "table: $::env(TABLE)"
