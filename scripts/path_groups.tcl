source scripts/open_def.tcl
suppress_message STA 1212
suppress_message STA 1010

foreach lib $slow_libs {
    read_liberty $lib
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# worst setup at SS between two groups of cells, by name pattern
proc worst {label from to} {
    set from_cells [get_cells -quiet $from]
    set to_cells [get_cells -quiet $to]
    if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
        puts "fault: $label matches no cells"
        incr ::faults
        return
    }
    set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts [format "%-38s %8s" $label "no path"]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-38s %8.1f  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set faults 0
set sample_memories {u_memory_bank.u_sample* u_memory_bank.g_sample*.u_sample*}
set grid_memories {u_memory_bank.u_grid* u_memory_bank.g_grid*.u_grid*}
proc under {units pattern} {
    lmap unit $units { string cat $unit . $pattern }
}

puts [format "%-38s %8s  %s" paths "slack ps" "worst endpoint"]
worst "transform" u_fft_pipe.* u_fft_pipe.*
worst "NR ingest" * u_nr_ingest.*
worst "registers to egress" * u_egress.*
worst "feed queue into stage 1" u_sequencer.u_feed.* u_fft_pipe.u_stage1.*
worst "ingress to the sample pin registers" u_lte_ingress.* [under $sample_memories *]
worst "sample read data to the feed queue" [under $sample_memories read_data*] u_sequencer.u_feed.*
worst "grid read data to the feed queue" [under $grid_memories read_data*] u_sequencer.u_feed.*
worst "grid read data to egress" [under $grid_memories read_data*] u_egress.*
worst "write stream to the grid pin registers" u_sequencer.u_output.* [under $grid_memories write_data_q*]
puts "corner SS with [file tail $::env(SPEF)]"
if {$faults} {
    exit 1
}
