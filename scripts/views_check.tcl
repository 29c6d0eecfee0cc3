source flow/settings.tcl
set views $::env(VIEWS_DIR)
set failed 0

proc result {ok message} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]: $message"
    if {!$ok} {
        set ::failed 1
    }
}

# final netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
puts "netlist: [llength $ports] ports"

# parasitics of each corner on the netlist
# Outputs left open (adder carries, unread macro bits) have no wire and stay unannotated,
# so only drivers with a load count against the SPEF.
foreach corner {SS FF} {
    read_spef $views/${design}_$corner.spef
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set open 0
    set missing 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr missing
        } else {
            incr open
        }
    }
    result [expr {$missing == 0}] "${design}_$corner.spef read on $design.v, $missing loaded drivers without parasitics, $open open outputs"
}

# abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    result 0 "$design.lef holds no macro $design"
} else {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    set pins [lsort $pins]
    result [expr {$pins eq $ports}] "$design.lef has [llength $pins] signal pins for [llength $ports] ports"
}

# timing models
foreach corner {SS FF} {
    read_liberty $views/${design}_$corner.lib
    set pins {}
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        set name [get_property $pin name]
        if {![regexp {\[} $name] && [llength [get_lib_pins -quiet ${design}_$corner/$design/$name\[*\]]] > 0} {
            continue
        }
        lappend pins $name
    }
    set pins [lsort -unique $pins]
    result [expr {$pins eq $ports}] "${design}_$corner.lib has [llength $pins] pins for [llength $ports] ports"
}

exit $failed
