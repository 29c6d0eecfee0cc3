source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
