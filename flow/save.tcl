set out $::env(FLOW_OUT)
file mkdir [file dirname $out]
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [list $tap_master] $out.v
