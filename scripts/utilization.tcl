source scripts/open_def.tcl

set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        set cells [expr {$cells + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
puts [format "utilization: cells %.1f, taps %.1f, macros %.1f over core %.1f um2: %.2f%%" $cells $taps $macros $core_area $utilization]

set target [limit UTILIZATION_PCT 53]
set tolerance [limit UTILIZATION_TOLERANCE_PCT 1]
if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.2f%% is not within %s points of %s%%" $utilization $tolerance $target]
}
puts "PASS: utilization"
