set design dssm_a5

# floorplan
# A mirrored pair of 2048x39 memories shares one band. Its 104 inputs, each with a pin register
# and five hold cells (0.92 um2 in all), fill 2.0 um along the 94.4 um that the input pins span at
# half density, and the two halos add 2 um. The core width left over goes to the channel.
set memory_band 4.05
# release 1.2's core and signal pins, so that release 1.4 takes its place in a chip unchanged
set core_size {213.300 255.960}
set pin_abstract views/dssm_a5/dssm_a5.lef
