# floorplan
# release 1.1's core and signal pins, so that the block takes its place in a chip unchanged
set core_size {200.070 240.030}
set pin_abstract views/1.1/dssm.lef

# clock tree and timing repair, in ps
# Buffers below BUFx4f gave leaves of 20 to 25 ps a level, and a tree 15 to 40 ps later than
# release 1.1's at the port registers, which a trim at the root cannot take back.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# release 1.1's mean clock arrival at the port registers, SS and FF, on its final layout
set clock_targets {core_clk {264.9 161.8} fab_clk {207.2 122.9}}
# Hold at FF must read +6 ps at sign-off, which has read 2.2 to 3.2 ps below the flow's routed
# figure on this block, so every routed path under 10 ps is repaired up to 10 ps.
set routed_hold_margin 10
set routed_hold_target 10

# drop-in
# Every port arc of the models stays within 3 ps of release 1.1's, inside the drop-in rule's 5 ps.
set drop_in_slacks {SS build/lp/flow/drop_in/release_1.1_SS.txt FF build/lp/flow/drop_in/release_1.1_FF.txt}
set drop_in_tolerance 3.0
# release 1.1's port cells, and its clock arrival at each port register, which the routed
# layout's groups of port registers are tapped to within 2 ps (make lp-port-tables)
set port_cells lp/port_cells.txt
set port_arrivals lp/port_arrivals.txt

# spares
# 32 clusters of ten gates, two flops and a clock gate, 416 cells or about 0.9% of the 46,500
# placed cells, over the units that later fixes are likeliest to touch. The feed queue of the
# pipeline input comes first, because the sequencer pattern also takes it in.
set spare_units {
    input u_sequencer.u_feed.* 8
    sequencer u_sequencer.* 8
    regs u_regs.* 8
    egress u_egress.* 8
}
set spare_gates {
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L AO21x1_ASAP7_75t_L
    OA21x2_ASAP7_75t_L AO22x1_ASAP7_75t_L
}

# scan
# Shift paths held 7,577 of the 10,317 hold cells of a layout stitched by place alone.
set scan_order_by_clock 1
