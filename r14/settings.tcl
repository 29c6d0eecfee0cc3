# floorplan
# release 1.1's core and signal pins, so that the block takes its place in a chip unchanged
set core_size {200.070 240.030}
set pin_abstract views/1.1/dssm.lef
