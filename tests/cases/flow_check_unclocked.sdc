create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_input_delay -clock core_clk 355.0 [get_ports lte_*]
