source scripts/open_def.tcl

# the supply straps would hide the cells
save_image -web -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] \
    -display_option {net_power 0} -display_option {net_ground 0} $::env(IMAGE)
