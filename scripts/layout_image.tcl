source scripts/open_def.tcl

# the supply straps would hide the cells
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
