source scripts/open_def.tcl

set all 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$all == 0} {
    fail "no standard cells in $::env(DEF)"
}
set share [expr {100.0 * $slvt / $all}]
puts [format "slvt: %d of %d cells, %.1f%%" $slvt $all $share]
if {$share > [limit SLVT_MAX_PCT 32]} {
    fail [format "SLVT share %.1f%% is over %s%%" $share [limit SLVT_MAX_PCT 32]]
}
puts "PASS: slvt share"
