source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

proc macro_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# the memories of one role (u_sample0, u_sample1, ...) in index order, found at any depth of the hierarchy
proc memories {role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)u_${role}(\[0-9\]+)(\\.|\$)" [$inst getName] -> - index]} {
            lappend found [list $index $inst]
        }
    }
    if {[llength $found] == 0} {
        error "floorplan: no u_${role} memory in the netlist"
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_at {inst x y orientation} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Pins are on the west edge at R0 and on the east edge at MY. Memories pair up to share one pin
# channel. Sample memories pair from the west, and a lone last one faces the pipeline input. The
# first grid memory faces the pipeline input, the others pair behind it, and a lone last one faces egress.
set samples [memories sample]
set grids [memories grid]
set sample_orients {}
foreach inst $samples {
    lappend sample_orients [expr {[llength $sample_orients] % 2 ? "R0" : "MY"}]
}
set grid_orients {}
foreach inst $grids {
    lappend grid_orients [expr {[llength $grid_orients] % 2 ? "MY" : "R0"}]
}
puts "floorplan: [llength $samples] sample and [llength $grids] grid memories"

# a memory band lies between two memories wherever either has its pins on that side
proc row_gap {left_orient right_orient} {
    expr {$left_orient eq "MY" || $right_orient eq "R0" ? $::memory_band : 0.0}
}

set dl512 [macro_named *u_dl512*]
set dl256 [macro_named *u_dl256*]
set dl128 [macro_named *u_dl128*]
set dl64 [macro_named *u_dl64*]
lassign [macro_size [lindex $samples 0]] ram_width ram_height
lassign [macro_size $dl512] dl512_width dl512_height
lassign [macro_size $dl256] dl256_width dl256_height
lassign [macro_size $dl128] dl128_width dl128_height
lassign [macro_size $dl64] dl64_width dl64_height

# core size, with the taps counted from a first pass at the size without them
set tap_area 0.0
foreach pass {sizing final} {
    if {[llength $core_size]} {
        lassign $core_size core_width core_height
    } else {
        set core_area [expr {($cell_area + $macro_area + $tap_area) / $start_utilization}]
        set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
        set core_height [expr {round($core_width * $aspect_ratio / $row_height) * $row_height}]
    }
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

    source $platform/openRoad/make_tracks.tcl

    set west $core_margin
    set south $core_margin
    set east [expr {$core_margin + $core_width}]
    set north [expr {$core_margin + $core_height}]

    # sample memories from the ingress strip eastward
    set x [expr {$west + $ingress_width}]
    set previous ""
    foreach inst $samples orientation $sample_orients {
        if {$previous ne ""} {
            set x [expr {$x + [row_gap $previous $orientation]}]
        }
        place_at $inst $x $south $orientation
        set x [expr {$x + $ram_width}]
        set previous $orientation
    }
    set samples_east $x

    # grid memories from the egress strip westward
    set x [expr {$east - $egress_width}]
    if {[lindex $grid_orients end] eq "MY"} {
        set x [expr {$x - $memory_band}]
    }
    set next ""
    foreach inst [lreverse $grids] orientation [lreverse $grid_orients] {
        if {$next ne ""} {
            set x [expr {$x - [row_gap $orientation $next]}]
        }
        set x [expr {$x - $ram_width}]
        place_at $inst $x $south $orientation
        set next $orientation
    }

    # the pipeline input sits in the channel between the groups, beside the bands of the memories that face it
    set channel [expr {$x - $samples_east}]
    set facing [expr {([lindex $sample_orients end] eq "MY") + ([lindex $grid_orients 0] eq "R0")}]
    set channel_needed [expr {$facing * $memory_band + $input_width}]
    if {$pass eq "final" && $channel < $channel_needed} {
        error [format "floorplan: the channel between sample and grid memories is %.3f um wide, under the %.3f um of %d facing bands and the pipeline input" \
            $channel $channel_needed $facing]
    }

    # delay lines along the north edge, each with its pin band on its west side. The stage 3 regfile
    # stands under the stage 2 one where the core leaves room above the memories (not at three antennas).
    set dl128_y [expr {$north - 3 * $macro_halo - $dl256_height - $dl128_height}]
    set stacked [expr {$dl128_y >= $south + $ram_height + $macro_halo}]
    set row_width [expr {3 * $pin_band + $dl512_width + $dl256_width + $dl64_width}]
    if {!$stacked} {
        set row_width [expr {$row_width + $pin_band + $dl128_width}]
    }
    set x [expr {$east - $egress_width - $row_width + $pin_band}]
    place_at $dl512 $x [expr {$north - $macro_halo - $dl512_height}] R0
    set x [expr {$x + $dl512_width + $pin_band}]
    place_at $dl256 $x [expr {$north - $macro_halo - $dl256_height}] R0
    if {$stacked} {
        place_at $dl128 $x $dl128_y R0
    } else {
        set x [expr {$x + $dl256_width + $pin_band}]
        place_at $dl128 $x [expr {$north - $macro_halo - $dl128_height}] R0
    }
    set x [expr {$x + ($stacked ? $dl256_width : $dl128_width) + $pin_band}]
    place_at $dl64 $x [expr {$north - $macro_halo - $dl64_height}] R0

    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

    if {$pass eq "sizing"} {
        set taps {}
        set tap_area 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $tap_master} {
                lappend taps $inst
            }
        }
        foreach inst $taps {
            set master [$inst getMaster]
            set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            odb::dbInst_destroy $inst
        }
        puts [format "taps at first size: %.1f um2" $tap_area]
    }
}
puts [format "core %.3f x %.3f um" $core_width $core_height]
foreach inst [concat $samples $grids] {
    set box [$inst getBBox]
    puts [format "%s %s at x %.3f to %.3f um" [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
puts [format "channel between the groups %.3f um, needs %.3f um: %d x %.3f um of facing bands and %.3f um for the pipeline input" \
    $channel $channel_needed $facing $memory_band $input_width]

# keep-outs. Tapcell leaves no rows in each macro's halo, and a soft blockage keeps the band
# along the pin edge empty for the hold buffers of the macro inputs.
foreach inst [concat $samples $grids [list $dl512 $dl256 $dl128 $dl64]] {
    set box [$inst getBBox]
    set band [expr {$inst in [concat $samples $grids] ? $memory_band : $pin_band}]
    set band_depth [expr {round(($band - $macro_halo) * $dbu)}]
    set clearance [expr {round(($macro_halo + $row_height) * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $clearance}]
        set x1 [expr {[$box xMax] + $band_depth}]
    } else {
        set x0 [expr {[$box xMin] - $band_depth}]
        set x1 [expr {[$box xMin] - $clearance}]
    }
    set band [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $band setSoft
}

# pins by interface
if {$pin_abstract eq ""} {
    set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
    set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*
    set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    # signal pins drawn where the abstract of the block being replaced has them
    set tech [ord::get_db_tech]
    set abstract [open $pin_abstract]
    set pin ""
    set copied 0
    while {[gets $abstract line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set use ""
        } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                error "floorplan: $pin of $pin_abstract is no port of $design"
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            $bpin setPlacementStatus PLACED
            incr copied
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    close $abstract
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
            error "floorplan: [$bterm getName] has no pin in $pin_abstract"
        }
    }
    puts "floorplan: $copied pins from $pin_abstract"
}

source flow/save.tcl
