source constraints/func.sdc
set_load 5.0 [get_ports no_such_port]
