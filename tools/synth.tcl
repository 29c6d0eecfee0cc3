set platform /opt/orfs/flow/platforms/asap7
set library_dir $platform/lib/NLDM
set out $::env(SYNTH_DIR)
set top $::env(TOP)
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, LVT first (units, flops and clock gates), SLVT beside it, macros last
foreach vt {LVT SLVT} {
    foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
        read_liberty $file
    }
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
}

# cells barred from mapping
# scan flops come in after the floorplan, and DFFHQx4 and DFFLQx4 have no scan twin.
# no flop has an asynchronous clear, so DFFASRHQNx1 is barred as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*}
unset_dont_use {ICGx2_ASAP7_75t_L}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# design
read_rtl -top $top -parameter ANTENNAS=$::env(ANTENNAS) {*}$::env(RTL_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx2_ASAP7_75t_L

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort medium -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
