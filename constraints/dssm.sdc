# times in ps, loads in fF

# clocks
if {$mode eq "func"} {
    set core_period 888.8
    set fab_period 2500.0
    set core_setup_uncertainty 27.0
    set fab_setup_uncertainty 75.0
} else {
    set core_period 10000.0
    set fab_period 10000.0
    set core_setup_uncertainty 75.0
    set fab_setup_uncertainty 75.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $fab_setup_uncertainty [get_clocks fab_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so they take a 10% derate
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# test controls
if {$mode eq "func"} {
    # functional mode holds scan_en low, so every clock gate follows its enable and the scan muxes take D
    set_case_analysis 0 [get_ports scan_en]
    # functional mode takes the core reset from the reset synchronizer
    set_case_analysis 0 [get_ports test_mode]
} else {
    # scan shift holds scan_en high, so every scan flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # in scan shift the core reset comes straight from core_rst_n
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fab_reference [at_mean_arrival fab_clk]

set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fab_test_inputs [get_ports {scan_in[7]}]
set fab_test_outputs [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]

if {$mode eq "func"} {
    # LTE ingress on core_clk
    set_input_delay {*}$core_reference -max 355.0 [get_ports lte_*]
    set_input_delay {*}$core_reference -min 0.0 [get_ports lte_*]

    # symbol strobe on core_clk
    set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] [get_ports sym_*]
    set_input_delay {*}$core_reference -min 0.0 [get_ports sym_*]

    # NR sections on core_clk
    set_input_delay {*}$core_reference -max 445.0 [get_ports {nr_valid nr_data[*] nr_first nr_last}]
    set_input_delay {*}$core_reference -min 0.0 [get_ports {nr_valid nr_data[*] nr_first nr_last}]
    set_output_delay {*}$core_reference -max 445.0 [get_ports nr_ready]
    set_output_delay {*}$core_reference -min 0.0 [get_ports nr_ready]

    # egress on core_clk
    set_input_delay {*}$core_reference -max 355.0 [get_ports eg_ready]
    set_input_delay {*}$core_reference -min 0.0 [get_ports eg_ready]
    set_output_delay {*}$core_reference -max 355.0 [get_ports {eg_valid eg_data[*] eg_antenna[*] eg_first eg_last}]
    set_output_delay {*}$core_reference -min 0.0 [get_ports {eg_valid eg_data[*] eg_antenna[*] eg_first eg_last}]

    # register bus on fab_clk
    set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
    set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
    set_input_delay {*}$fab_reference -max [expr {0.45 * $fab_period}] $ahb_inputs
    set_input_delay {*}$fab_reference -min 0.0 $ahb_inputs
    set_output_delay {*}$fab_reference -max [expr {0.45 * $fab_period}] $ahb_outputs
    set_output_delay {*}$fab_reference -min 0.0 $ahb_outputs

    # scan ports, with chain 7 on fab_clk and the others on core_clk
    set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_test_inputs
    set_input_delay {*}$core_reference -min 0.0 $core_test_inputs
    set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_test_outputs
    set_output_delay {*}$core_reference -min 0.0 $core_test_outputs
    set_input_delay {*}$fab_reference -max [expr {0.40 * $fab_period}] $fab_test_inputs
    set_input_delay {*}$fab_reference -min 0.0 $fab_test_inputs
    set_output_delay {*}$fab_reference -max [expr {0.40 * $fab_period}] $fab_test_outputs
    set_output_delay {*}$fab_reference -min 0.0 $fab_test_outputs
    set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] -add_delay $test_controls
    set_input_delay {*}$core_reference -min 0.0 -add_delay $test_controls
    set_input_delay {*}$fab_reference -max [expr {0.40 * $fab_period}] -add_delay $test_controls
    set_input_delay {*}$fab_reference -min 0.0 -add_delay $test_controls
} else {
    # every port at 40% of its clock in scan shift
    set core_inputs [get_ports {core_rst_n lte_* sym_* nr_valid nr_data[*] nr_first nr_last eg_ready}]
    set core_outputs [get_ports {nr_ready eg_valid eg_data[*] eg_antenna[*] eg_first eg_last}]
    set fab_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
    set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
    set shift_budget [expr {0.40 * $core_period}]

    set_input_delay {*}$core_reference -max $shift_budget $core_inputs
    set_input_delay {*}$core_reference -min 0.0 $core_inputs
    set_output_delay {*}$core_reference -max $shift_budget $core_outputs
    set_output_delay {*}$core_reference -min 0.0 $core_outputs
    set_input_delay {*}$core_reference -max $shift_budget $core_test_inputs
    set_input_delay {*}$core_reference -min 0.0 $core_test_inputs
    set_output_delay {*}$core_reference -max $shift_budget $core_test_outputs
    set_output_delay {*}$core_reference -min 0.0 $core_test_outputs

    set_input_delay {*}$fab_reference -max $shift_budget $fab_inputs
    set_input_delay {*}$fab_reference -min 0.0 $fab_inputs
    set_output_delay {*}$fab_reference -max $shift_budget $fab_outputs
    set_output_delay {*}$fab_reference -min 0.0 $fab_outputs
    set_input_delay {*}$fab_reference -max $shift_budget $fab_test_inputs
    set_input_delay {*}$fab_reference -min 0.0 $fab_test_inputs
    set_output_delay {*}$fab_reference -max $shift_budget $fab_test_outputs
    set_output_delay {*}$fab_reference -min 0.0 $fab_test_outputs

    set_input_delay {*}$core_reference -max $shift_budget -add_delay $test_controls
    set_input_delay {*}$core_reference -min 0.0 -add_delay $test_controls
    set_input_delay {*}$fab_reference -max $shift_budget -add_delay $test_controls
    set_input_delay {*}$fab_reference -min 0.0 -add_delay $test_controls
}

# clock domain crossings
# core_clk and fab_clk are asynchronous. The configuration and snapshot handshakes and the
# status synchronizers need a delay bound of one core period and no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# the same bound from fab_clk into the core, for the handshake data and request
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# hold does not apply between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# hold does not apply between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# core reset
if {$mode eq "func"} {
    # the zero input delay only ties core_rst_n to core_clk, without which the first synchronizer flop reads as unconstrained
    set_input_delay {*}$core_reference 0.0 [get_ports core_rst_n]
    # asynchronous core_rst_n feeds only that flop, so it takes a delay bound instead of a budget
    set_max_delay 888.8 -ignore_clock_latency -from [get_ports core_rst_n]
    # an asynchronous input has no hold relation to either clock
    set_false_path -hold -from [get_ports core_rst_n]
}
