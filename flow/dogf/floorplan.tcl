# =============================================================================
# floorplan.tcl : dogf outline, macros, pins, keep-outs and taps
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $threads
read_physical_views
read_timing_views
read_verilog $synth_netlist
link_design $design

#------------------------------------------------------------------------------
# Scan flops
#------------------------------------------------------------------------------
# Flops are swapped before sizing, so the core is sized with scan flops in.
swap_scan_flops scan_en

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
set dbu          [[block] getDbUnitsPerMicron]
set site_master  "NULL"
foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite $site]] ne "NULL"} {
        set site_master $found
    }
}
set site_width   [expr {double([$site_master getWidth]) / $dbu}]
set row_height   [expr {double([$site_master getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width   [expr {$core_width + 2.0 * $core_margin}]
set die_height  [expr {$core_height + 2.0 * $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_tracks

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create [block] floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create [block] floorplan_macro_area_um2 $macro_area

puts [format "FLOORPLAN cell_area_um2 %.0f macro_area_um2 %.0f core %.2f x %.2f die %.2f x %.2f utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set core_box [[block] getCoreArea]
set core_x0  [expr {double([$core_box xMin]) / $dbu}]
set core_y0  [expr {double([$core_box yMin]) / $dbu}]
set core_x1  [expr {double([$core_box xMax]) / $dbu}]
set core_y1  [expr {double([$core_box yMax]) / $dbu}]

set macros {}
foreach inst [macro_instances] {
    dict set macros [macro_owner $inst] $inst
}

# Each slot's band is as tall as its tallest macro. The bands and channels are
# centred in the core, and the space left over goes to the north and south.
set band_heights {}
dict for {slot columns} $macro_slots {
    set tallest 0.0
    foreach {side owner} $columns {
        if {![dict exists $macros $owner]} {
            flow_error "no macro under $owner"
        }
        set master [[dict get $macros $owner] getMaster]
        set tallest [expr {max($tallest, double([$master getHeight]) / $dbu)}]
    }
    lappend band_heights $tallest
}
set stack_height [expr {[tcl::mathop::+ {*}$band_heights] + [tcl::mathop::+ {*}$channel_heights]}]
set band_top [expr {$core_y1 - ($core_height - $stack_height) / 2.0}]

set slot_index 0
dict for {slot columns} $macro_slots {
    set band_height [lindex $band_heights $slot_index]
    foreach {side owner} $columns {
        set inst   [dict get $macros $owner]
        set master [$inst getMaster]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        if {$side eq "west"} {
            set x [expr {$core_x0 + $macro_edge_gap}]
            set orient $west_orient
        } else {
            set x [expr {$core_x1 - $macro_edge_gap - $width}]
            set orient $east_orient
        }
        set y [expr {$band_top - $band_height + ($band_height - $height) / 2.0}]
        set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
        set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        dict set slot_boxes $owner [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
    if {$slot_index < [llength $channel_heights]} {
        set band_top [expr {$band_top - $band_height - [lindex $channel_heights $slot_index]}]
    }
    incr slot_index
}

# Legality: inside the core, on the manufacturing grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        flow_error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        flow_error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            flow_error "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

#------------------------------------------------------------------------------
# Rows, halos and taps
#------------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master

# Logic in the strips between a macro column and the core edge would be far
# from the spine, so they take buffers only.
foreach {owner box} $slot_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 - $core_x0 < $core_x1 - $x1} {
        set strip [list $core_x0 $y0 [expr {$x0 - $macro_halo}] $y1]
    } else {
        set strip [list [expr {$x1 + $macro_halo}] $y0 $core_x1 $y1]
    }
    set blockage [odb::dbBlockage_create [block] {*}[lmap value $strip {expr {round($value * $dbu)}}]]
    $blockage setSoft
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
# Measurement port in the west channel north of slot 3, object port in the
# east channel south of slot 3, scan pins on the south edge under the spine.
set west_channel [list [lindex [dict get $slot_boxes [dict get $macro_slots 3 west]] 3] \
                       [lindex [dict get $slot_boxes [dict get $macro_slots 2 west]] 1]]
set east_channel [list [lindex [dict get $slot_boxes [dict get $macro_slots 4 east]] 3] \
                       [lindex [dict get $slot_boxes [dict get $macro_slots 3 east]] 1]]
set spine [list [lindex [dict get $slot_boxes [dict get $macro_slots 5 west]] 2] \
                [lindex [dict get $slot_boxes [dict get $macro_slots 5 east]] 0]]

proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set_io_pin_constraint -pin_names [pin_names $west_pins]  -region left:[join $west_channel -]
set_io_pin_constraint -pin_names [pin_names $east_pins]  -region right:[join $east_channel -]
set_io_pin_constraint -pin_names [pin_names $south_pins] -region bottom:[join $spine -]
place_pins -hor_layers $pin_h_layer -ver_layers $pin_v_layer -min_distance 2 -min_distance_in_tracks

#------------------------------------------------------------------------------
# Reserved met4 tracks
#------------------------------------------------------------------------------
# A routing blockage one wire wide on every fourth track, from the south edge
# of the die to the north edge, broken only where a macro stands.
set layer       [[[ord::get_db] getTech] findLayer $reserved_layer]
set track_grid  [[block] findTrackGrid $layer]
set half_width  [expr {[$layer getWidth] / 2}]
set spacing     [$layer getSpacing]
set pin_gap     [expr {round($reserved_pin_gap * $dbu)}]
set die_box     [[block] getDieArea]
set macro_boxes {}
set edge_pins   {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} {
            lappend edge_pins [list [$box yMin] [$pin xMin] [$pin xMax]]
        } elseif {[$pin yMax] == [$box yMax]} {
            lappend edge_pins [list [$box yMax] [$pin xMin] [$pin xMax]]
        }
    }
}

# An SRAM pin on the macro's edge is reached by a met4 stub straight out of
# the macro. Where such a pin lies within a wire spacing of a reserved track,
# that track's blockage stops short of the macro edge, so that the stub keeps
# its spacing. These tracks cross the macro and are not free in any case.
proc pin_near_track {edge x} {
    global edge_pins half_width spacing
    foreach pin $edge_pins {
        lassign $pin y x0 x1
        if {$y == $edge && $x0 < $x + $half_width + $spacing && $x1 > $x - $half_width - $spacing} {
            return 1
        }
    }
    return 0
}

set reserved 0
set shortened 0
set track_index 0
foreach x [$track_grid getGridX] {
    if {$track_index % $reserved_every == 0} {
        set spans [list [list [$die_box yMin] [$die_box yMax]]]
        foreach box $macro_boxes {
            lassign $box mx0 my0 mx1 my1
            if {$x + $half_width <= $mx0 || $x - $half_width >= $mx1} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span y0 y1
                if {$my1 <= $y0 || $my0 >= $y1} {
                    lappend cut $span
                    continue
                }
                if {$my0 > $y0} {
                    set end $my0
                    if {[pin_near_track $my0 $x]} {
                        set end [expr {$my0 - $pin_gap}]
                        incr shortened
                    }
                    lappend cut [list $y0 $end]
                }
                if {$my1 < $y1} {
                    set start $my1
                    if {[pin_near_track $my1 $x]} {
                        set start [expr {$my1 + $pin_gap}]
                        incr shortened
                    }
                    lappend cut [list $start $y1]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            odb::dbObstruction_create [block] $layer [expr {$x - $half_width}] [lindex $span 0] \
                [expr {$x + $half_width}] [lindex $span 1]
            incr reserved
        }
    }
    incr track_index
}
puts "FLOORPLAN reserved blockages shortened at SRAM pins: $shortened"
puts "FLOORPLAN reserved $reserved_layer blockages $reserved"

save_stage $build_dir/floorplan.odb
