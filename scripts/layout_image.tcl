source scripts/open_def.tcl

# the supply straps would hide the cells
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# placement density in place of the wires, where HEATMAP asks for it
if {[info exists ::env(HEATMAP)] && $::env(HEATMAP) eq "density"} {
    gui::set_heatmap Placement ShowLegend 1
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {{Heat Maps/Placement Density} true}
}
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}] {*}$options $::env(IMAGE)
