source flow/settings.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# typical corner, standard cells of both flavours and the macros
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
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF)
read_sdc constraints/func.sdc

# extracted parasitics once the design is routed, placement estimates before
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# standard cells only: every group but the macros and pads
proc cell_power {window vcd} {
    if {![file exists $vcd]} {
        fail "no activity for the $window window: $vcd"
    }
    sta::redirect_string_begin
    read_vcd -scope [limit VCD_SCOPE power_tb/bench/dut] $vcd
    report_power -digits 5
    set report [sta::redirect_string_end]
    puts $report
    if {![regexp {Annotated (\d+) pin activities} $report -> annotated]} {
        fail "no activity read from $vcd"
    }
    puts [format "%s window: activity for %d of %d pins (%.1f%%)" $window $annotated $::pins \
        [expr {100.0 * $annotated / $::pins}]]
    foreach group {Total Macro Pad} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
            fail "no $group line in the $window power report"
        }
        set power($group) $total
    }
    set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
    if {$cells <= 0} {
        fail "standard-cell power of the $window window is $cells W"
    }
    puts [format "%s window: %.3f mW in standard cells, %.3f mW in macros" $window [expr {$cells * 1e3}] \
        [expr {$power(Macro) * 1e3}]]
    return $cells
}

set pins [llength [[ord::get_db_block] getBTerms]]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
}

puts "parasitics: $parasitics"
set idle [cell_power idle $::env(IDLE_VCD)]
set burst [cell_power burst $::env(BURST_VCD)]
set ratio [expr {100.0 * $idle / $burst}]
set bound [limit IDLE_POWER_MAX_PCT 15]
puts [format "idle power: %.3f mW idle against %.3f mW burst, %.1f%% (at most %s%%)" \
    [expr {$idle * 1e3}] [expr {$burst * 1e3}] $ratio $bound]
if {$ratio > $bound} {
    fail [format "idle power is %.1f%% of burst power, above %s%%" $ratio $bound]
}
puts "PASS: idle power"
