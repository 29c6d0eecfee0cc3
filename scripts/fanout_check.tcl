source scripts/open_def.tcl

set pattern [limit FANOUT_SCOPE "u_fft_pipe.*"]
set max_loads [limit FANOUT_MAX 32]
set checked 0
set over {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![string match $pattern [$inst getName]]} {
        continue
    }
    incr checked
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $max_loads} {
            lappend over [list [$inst getName] $loads]
        }
    }
}
if {$checked == 0} {
    fail "no flops match $pattern"
}
puts "fanout: $checked flops under $pattern, [llength $over] drive more than $max_loads loads"
foreach entry [lrange [lsort -integer -decreasing -index 1 $over] 0 19] {
    puts "  [lindex $entry 1] [lindex $entry 0]"
}
if {[llength $over] > 0} {
    fail "[llength $over] transform flops drive more than $max_loads loads"
}
puts "PASS: fanout"
