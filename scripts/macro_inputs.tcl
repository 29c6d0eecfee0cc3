source scripts/open_def.tcl
suppress_message STA 1212

set corner [limit CORNER FF]
foreach lib [expr {$corner eq "FF" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc [limit SDC constraints/func.sdc]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

proc hold_cell {inst} {
    expr {[string match hold* [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]}
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# distance of a cell's centre from the macro's pin edge, in um
proc depth {macro inst} {
    set edge [expr {[$macro getOrient] eq "MY" ? [[$macro getBBox] xMax] : [[$macro getBBox] xMin]}]
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $edge) / $::dbu}
}

# per macro: hold and setup slack on its signal inputs, and the hold cells and pin registers in front of them
puts [format "%-38s %-6s %6s %6s %9s %9s %9s %9s %9s" macro orient inputs hold "hold/in" "hold ps" "setup ps" "cells um" "regs um"]
set faults 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inputs 0
    set cells 0
    set hold inf
    set setup inf
    set cell_depth 0.0
    set register_depth 0.0
    set registers 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set min_slack [get_property $pin slack_min]
        set max_slack [get_property $pin slack_max]
        if {$min_slack eq "" || $max_slack eq ""} {
            continue
        }
        incr inputs
        set hold [expr {min($hold, $min_slack)}]
        set setup [expr {min($setup, $max_slack)}]
        set net [$iterm getNet]
        while {[set cell [driver $net]] ne "" && [hold_cell $cell]} {
            incr cells
            set cell_depth [expr {max($cell_depth, [depth $inst $cell])}]
            set net [[$cell findITerm A] getNet]
        }
        # the pin registers have only QN, so an inverter usually stands between register and pin
        if {$cell ne "" && [regexp {^INV} [[$cell getMaster] getName]]} {
            set cell [driver [[$cell findITerm A] getNet]]
        }
        if {$cell ne "" && [is_flop $cell]} {
            incr registers
            set register_depth [expr {$register_depth + [depth $inst $cell]}]
        }
    }
    if {$inputs == 0} {
        puts "fault: no timed input at [$inst getName]"
        incr faults
        continue
    }
    puts [format "%-38s %-6s %6d %6d %9.2f %9.1f %9.1f %9.1f %9.1f" [$inst getName] [$inst getOrient] $inputs $cells \
        [expr {double($cells) / $inputs}] $hold $setup $cell_depth [expr {$registers ? $register_depth / $registers : 0.0}]]
}
puts "corner $corner: hold and setup in ps, deepest hold cell and mean pin register in um from the pin edge"
if {$faults} {
    exit 1
}
