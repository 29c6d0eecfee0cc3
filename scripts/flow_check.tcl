source scripts/open_def.tcl
suppress_message STA 1212
foreach lib $slow_libs {
    read_liberty $lib
}
source $platform/setRC.tcl

# constraints, where a query that finds nothing is a fault unless it asked to be quiet
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [format {
        set found [checked_%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "%1$s $args"
        }
        return $found
    } $query]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
}
foreach entry $unmatched {
    puts "unmatched: $entry"
}

# every endpoint constrained
estimate_parasitics -placement
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_report

# The timer takes a clock gate with its functional enable tied low as stopped in every mode, so
# the scan inputs that only spare flip-flops drive are unconstrained here. They are set apart by
# name, and scripts/spare_timing.tcl times them in scan shift with the ties lifted.
set held 0
set kept {}
foreach line [split $setup_report \n] {
    set name [string trim $line]
    if {[string match "  *" $line] && [llength [get_pins -quiet $name]] == 1} {
        set starts [lsort -unique [lmap start [get_fanin -to [get_pins $name] -startpoints_only -flat] {
            get_full_name [$start instance]
        }]]
        if {[llength $starts] && [llength [lsearch -all -inline -not -glob $starts spare_*_flop*]] == 0} {
            incr held
            continue
        }
    }
    lappend kept $line
}
if {$held} {
    puts "check_setup: $held unconstrained endpoints driven only by spare flip-flops, set apart"
    set count 0
    foreach line $kept {
        if {[string match "  *" $line]} {
            incr count
        }
    }
    if {$count == 0} {
        set kept [lsearch -all -inline -not -glob $kept {Warning: There are * unconstrained endpoints.}]
    }
    set setup_report [join $kept \n]
}

# macros placed, fixed, inside the core, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[lindex [lsort [list [$first getName] [$second getName]]] 0] overlaps another macro"
        }
    }
}
foreach fault [lsort -unique $macro_faults] {
    puts "macro: $fault"
}

# every supply pin on a supply net, and every supply net wired and pinned
set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[llength [$net getSWires]] == 0} {
            lappend supply_faults "[$net getName] has no wires"
        }
        if {[llength [$net getBTerms]] == 0} {
            lappend supply_faults "[$net getName] has no block pin"
        }
    }
}
foreach fault [lrange $supply_faults 0 19] {
    puts "supply: $fault"
}

set faults {}
if {[llength $unmatched]} {
    lappend faults "[llength $unmatched] constraint queries match nothing"
}
if {[string trim $setup_report] ne ""} {
    lappend faults "check_setup reports unconstrained or unclocked points"
}
if {[llength $macros] == 0} {
    lappend faults "no macros in $::env(DEF)"
}
if {[llength $macro_faults]} {
    lappend faults "[llength [lsort -unique $macro_faults]] macro placement faults"
}
if {[llength $supply_faults]} {
    lappend faults "[llength $supply_faults] supply faults"
}
if {[llength $faults]} {
    fail [join $faults "; "]
}
puts "PASS: constraints, endpoints, macros and supplies"
