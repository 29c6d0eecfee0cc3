source scripts/open_def.tcl

# hold cells that repair strung in front of each macro input, traced back from its pins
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

set total 0
foreach inst [$block getInsts] {
    if {[hold_cell $inst]} {
        incr total
    }
}
set at_macros 0
puts [format "%-36s %-20s %6s %8s" macro master inputs "hold cells"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inputs 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        incr inputs
        set net [$iterm getNet]
        while {[set cell [driver $net]] ne "" && [hold_cell $cell]} {
            incr count
            set net [[$cell findITerm A] getNet]
        }
    }
    incr at_macros $count
    puts [format "%-36s %-20s %6d %8d" [$inst getName] [[$inst getMaster] getName] $inputs $count]
}
puts "hold cells: $total in all, $at_macros in front of macro inputs, [expr {$total - $at_macros}] elsewhere"
