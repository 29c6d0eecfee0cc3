source flow/settings.tcl
read_db $::env(FLOW_IN)
set out $::env(FLOW_OUT)
set step $::env(FLOW_STEP)

# abstract
# Every layer in use is blocked over the whole outline. Grown shapes, the default, left
# openings on M4 over the delay-line macros, where a wire of the chip would short.
if {$step eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out.lef
    exit
}

# one corner
# A session holds one corner's libraries only, because with both loaded the fast model
# takes the slow clock-to-output and hides hold misses at the top level.
set libs [expr {$step eq "FF" ? $fast_libs : $slow_libs}]
foreach lib $libs {
    read_liberty $lib
}

# constraints as written for the final layout, without driving cells
# The driving cells name the slow library, and write_timing_model would add the clock
# port's driver to every arc of the model.
set final [file rootname $::env(FLOW_IN)]
set source [open $final.func.sdc]
set sdc [file tempfile sdc_path views.sdc]
set skip 0
foreach line [split [read $source] \n] {
    if {$skip || [string match set_driving_cell* $line]} {
        set skip [string match {*\\} $line]
        continue
    }
    puts $sdc $line
}
close $source
close $sdc
read_sdc $sdc_path
file delete $sdc_path

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

# timing model, before its port arcs are set against the flat netlist
write_timing_model -library_name ${design}_$step $::env(MODEL_OUT)
