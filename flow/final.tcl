set ::clock_tree_built 1
source flow/open.tcl
set block [ord::get_db_block]

# the supply pins of every cell on the grid, fill included
global_connect
check_placement -verbose

# views for sign-off and hand-off, with taps and fill left out of the netlist
set out $::env(FLOW_OUT)
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $out.v
write_sdc -mode func $out.func.sdc
write_sdc -mode shift $out.shift.sdc
