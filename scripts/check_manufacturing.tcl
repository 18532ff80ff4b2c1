# =============================================================================
# check_manufacturing.tcl : Manufacturability rules on a routed dogf database
# =============================================================================

# Usage: MANUFACTURING_DB=build/flow/final.odb openroad -exit scripts/check_manufacturing.tcl
# MANUFACTURING_CHANGE may name a Tcl file that is sourced on the database
# first, as tests/cases/manufacturing_bad.tcl does to show that every item
# can fail.

set ::env(THREADS) 1
source flow/dogf/setup.tcl

set failures 0
proc result {item ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-18s %s" $item $detail]
    } else {
        puts [format "FAIL  %-18s %s" $item $detail]
        incr failures
    }
}

proc give_up {item detail} {
    result $item 0 $detail
    puts "MANUFACTURING CHECK FAIL"
    exit 1
}

proc um {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

#------------------------------------------------------------------------------
# Input
#------------------------------------------------------------------------------
set database [expr {[info exists ::env(MANUFACTURING_DB)] ? $::env(MANUFACTURING_DB) : ""}]
if {$database eq "" || ![file readable $database]} {
    give_up input "no readable database given ('$database')"
}
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
    give_up input "$database can't be read: $message"
}
if {[catch {read_timing_views} message]} {
    give_up input "timing views can't be read: $message"
}
if {[info exists ::env(MANUFACTURING_CHANGE)]} {
    source $::env(MANUFACTURING_CHANGE)
}
puts "INFO  database           $database"

set tech [[ord::get_db] getTech]
set dbu  [[block] getDbUnitsPerMicron]
foreach name {li1 met1 met2 met3 met4 met5} {
    if {[$tech findLayer $name] eq "NULL"} {
        give_up input "layer $name missing from the technology"
    }
}
set trunk_bottom [[$tech findLayer met3] getRoutingLevel]
set trunk_top    [[$tech findLayer met4] getRoutingLevel]

#------------------------------------------------------------------------------
# Shapes
#------------------------------------------------------------------------------
# Boxes of one via layer, relative to the via's lower left corner, so that a
# via shape's own box places them.
set via_boxes {}
proc via_layer_boxes {via layer} {
    global via_boxes
    set key "$via $layer"
    if {![dict exists $via_boxes $key]} {
        set boxes {}
        set all {}
        foreach box [$via getBoxes] {
            lappend all [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $all {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $all {lindex $box 1}]]
        dict set via_boxes $key [lmap box $boxes {
            lassign $box a b c d
            list [expr {$a - $x0}] [expr {$b - $y0}] [expr {$c - $x0}] [expr {$d - $y0}]
        }]
    }
    return [dict get $via_boxes $key]
}

proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
        set via [$shape getVia]
    }
    return $via
}

# Every shape of a routed wire as {layer_or_via x0 y0 x1 y1 is_via}.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                lappend shapes [list [via_of $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 1]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    return $shapes
}

#------------------------------------------------------------------------------
# Clock trunk layers
#------------------------------------------------------------------------------
# The clock network runs from the core_clk and obj_clk ports through buffers,
# inverters and clock gates (into CLK, out of GCLK). Its sinks are the clock
# pins of registers, latches, SRAMs (clk0, clk1) and clock gates. A leaf net
# is a clock net whose loads are all sinks, antenna diodes aside. Every other
# clock net is a trunk net, whether the port, a buffer, an inverter or a gate
# drives it.
#
# A trunk net may use met3, met4 and via3 anywhere. Below met3 it may have
# only the access stack to one of its own instance pins: li1, met1 and met2
# pieces and mcon, via and via2 cuts that lie wholly within 1 um of the pin's
# shapes. A trunk net without wires fails, so the item fails before routing.
source flow/dogf/clock_cells.tcl

lassign [clock_trunk_nets {core_clk obj_clk}] trunk_nets leaf_nets missing_clocks
foreach clock $missing_clocks {
    result clock.trunk 0 "no $clock port net"
}

set unrouted  {}
set stacks    0
set low       {}
set low_length 0
set shapes    0
set counts    {core_clk 0 obj_clk 0}
set reach     [expr {round(1.0 * $dbu)}]
dict for {name entry} $trunk_nets {
    lassign $entry net clock
    dict incr counts $clock
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set net_shapes [wire_shapes $wire]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set object [expr {[$sbox isVia] ? [via_of $sbox] : [$sbox getTechLayer]}]
            lappend net_shapes [list $object [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox isVia]]
        }
    }
    set windows {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                              [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach shape $net_shapes {
        lassign $shape object x0 y0 x1 y1 is_via
        incr shapes
        if {$is_via} {
            set bottom [[$object getBottomLayer] getRoutingLevel]
            set top    [[$object getTopLayer] getRoutingLevel]
            set label  [$object getName]
        } else {
            set bottom [$object getRoutingLevel]
            set top    $bottom
            set label  [$object getName]
        }
        if {$bottom >= $trunk_bottom && $top <= $trunk_top} {
            continue
        }
        set in_stack 0
        if {$top <= $trunk_bottom} {
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
                    set in_stack 1
                    break
                }
            }
        }
        if {$in_stack} {
            incr stacks
        } else {
            if {!$is_via} {
                set low_length [expr {$low_length + max($x1 - $x0, $y1 - $y0)}]
            }
            lappend low [format "%s %s (%.2f, %.2f)" $name $label [um $x0] [um $y0]]
        }
    }
}
puts [format "INFO  clock nets         %d trunk (core_clk %d, obj_clk %d), %d leaf" \
    [dict size $trunk_nets] [dict get $counts core_clk] [dict get $counts obj_clk] $leaf_nets]
if {![dict size $trunk_nets]} {
    result clock.trunk 0 "no trunk net found, so no clock tree to check"
} elseif {[llength $unrouted]} {
    result clock.trunk 0 "[llength $unrouted] of [dict size $trunk_nets] trunk nets have no wires [join [lrange $unrouted 0 2] ", "]"
} else {
    result clock.trunk [expr {![llength $low]}] [format "%d shapes, %d outside met3-met4 (%.2f um of wire), %d pin stack shapes %s" \
        $shapes [llength $low] [um $low_length] $stacks [join [lrange $low 0 2] ", "]]
}

#------------------------------------------------------------------------------
# Padding
#------------------------------------------------------------------------------
# No cell stands within one site of a scan flop, full adder or mux4 in its
# row. Fill and decap cells carry no signal pins and are left out, because
# filling after routing puts them in every gap.
set padded [masters_matching {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__fa_*
    sky130_fd_sc_hd__fah* sky130_fd_sc_hd__mux4_*
}]
set site_width [[lindex [[block] getRows] 0] getSpacing]
set rows {}
set padded_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set is_padded [expr {[$master getName] in $padded}]
    incr padded_count $is_padded
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded [$inst getName]]
}
set crowded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_padded left_name
        lassign [lindex $cells $i] right_x0 right_x1 right_padded right_name
        if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site_width} {
            lappend crowded [expr {$left_padded ? $left_name : $right_name}]
        }
    }
}
set crowded [lsort -unique $crowded]
result padding.cells [expr {$padded_count > 0 && ![llength $crowded]}] \
    "$padded_count padded cells, [llength $crowded] with a neighbour within one site [join [lrange $crowded 0 2] ", "]"

#------------------------------------------------------------------------------
# Reserved met4 tracks
#------------------------------------------------------------------------------
# Tracks 0, 4, 8 and so on of the met4 grid stay free. A shape is in a track
# when it overlaps the track's minimum-width wire. The routing blockages that
# keep the tracks free are no shapes. A block shape that lies wholly on the
# SRAMs' own met4 takes nothing that was free, so it counts with the SRAMs.
set layer [$tech findLayer $reserved_layer]
set grid  [[block] findTrackGrid $layer]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 * $reserved_every} {
    give_up reserved.tracks "no $reserved_layer track grid in the database"
}
set tracks [$grid getGridX]
set first  [lindex $tracks 0]
set pitch  [expr {[lindex $tracks 1] - $first}]
set period [expr {$reserved_every * $pitch}]
for {set i 1} {$i < [llength $tracks]} {incr i} {
    if {[lindex $tracks $i] - [lindex $tracks [expr {$i - 1}]] != $pitch} {
        give_up reserved.tracks "$reserved_layer track grid is not evenly spaced"
    }
}
set reserved_count [expr {([llength $tracks] + $reserved_every - 1) / $reserved_every}]
set half [expr {[$layer getWidth] / 2}]

proc reserved_tracks_in {x0 x1} {
    global first period half reserved_count
    set low  [expr {int(floor(double($x0 - $half - $first) / $period)) + 1}]
    set high [expr {int(ceil(double($x1 + $half - $first) / $period)) - 1}]
    set found {}
    for {set k [expr {max($low, 0)}]} {$k <= min($high, $reserved_count - 1)} {incr k} {
        lappend found $k
    }
    return $found
}

# SRAM met4 in block coordinates, by macro
proc place_box {inst box} {
    lassign [$inst getOrigin] ox oy
    lassign $box x0 y0 x1 y1
    switch [$inst getOrient] {
        R0   { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
        MY   { return [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
        MX   { return [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
        R180 { return [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
    }
    give_up reserved.tracks "macro [$inst getName] has orientation [$inst getOrient]"
}

set sram_boxes {}
set sram_shapes 0
set touched {}
set sram_tracks {}
foreach inst [macro_instances] {
    set master [$inst getMaster]
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [$box getTechLayer] eq $layer} {
            lappend boxes [place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [$box getTechLayer] eq $layer} {
                    lappend boxes [place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $boxes]
    foreach box $boxes {
        set hits [reserved_tracks_in [lindex $box 0] [lindex $box 2]]
        if {[llength $hits]} {
            incr sram_shapes
            foreach k $hits {
                dict set touched $k 1
                dict set sram_tracks $k 1
            }
        }
    }
}

proc on_sram_met4 {x0 y0 x1 y1} {
    global sram_boxes
    foreach macro $sram_boxes {
        lassign $macro mx0 my0 mx1 my1 boxes
        if {$x0 < $mx0 || $y0 < $my0 || $x1 > $mx1 || $y1 > $my1} {
            continue
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
                return 1
            }
        }
    }
    return 0
}

set intrusions {wire {} grid {} pin {}}
set on_srams 0
proc judge {kind label x0 y0 x1 y1} {
    global intrusions on_srams touched
    set hits [reserved_tracks_in $x0 $x1]
    if {![llength $hits]} {
        return
    }
    foreach k $hits {
        dict set touched $k 1
    }
    if {[on_sram_met4 $x0 $y0 $x1 $y1]} {
        incr on_srams
    } else {
        dict lappend intrusions $kind [format "%s (%.2f, %.2f)" $label [um $x0] [um $y0]]
    }
}

# A via's boxes on the reserved layer, placed by the via's lower left corner
proc via_boxes_at {via x0 y0} {
    global reserved_layer
    return [lmap box [via_layer_boxes $via $reserved_layer] {
        lassign $box a b c d
        list [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]
    }]
}

set routed_nets 0
foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed_nets
        foreach shape [wire_shapes $wire] {
            lassign $shape object x0 y0 x1 y1 is_via
            if {$is_via} {
                foreach box [via_boxes_at $object $x0 $y0] {
                    judge wire [$net getName] {*}$box
                }
            } elseif {$object eq $layer} {
                judge wire [$net getName] $x0 $y0 $x1 $y1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach box [via_boxes_at [via_of $sbox] [$sbox xMin] [$sbox yMin]] {
                    judge grid [$net getName] {*}$box
                }
            } elseif {[$sbox getTechLayer] eq $layer} {
                judge grid [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                judge pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

set wires [dict get $intrusions wire]
set grids [dict get $intrusions grid]
set pins  [dict get $intrusions pin]
set found [concat $wires $grids $pins]
puts "INFO  routed nets        $routed_nets"
if {!$routed_nets} {
    result reserved.tracks 0 "no routed net in the database, so signal wires can't be checked ([llength $grids] grid and [llength $pins] pin shapes in reserved tracks)"
} else {
    result reserved.tracks [expr {![llength $found]}] \
        "[llength $wires] signal wire, [llength $grids] grid and [llength $pins] pin shapes in $reserved_count reserved tracks [join [lrange $found 0 2] ", "]"
}
puts [format "INFO  reserved.srams     %d SRAM met4 shapes in %d reserved tracks, %d block shapes lying on them (listed, not judged)" \
    $sram_shapes [dict size $sram_tracks] $on_srams]
puts [format "INFO  reserved.free      %d of %d reserved tracks free from edge to edge" \
    [expr {$reserved_count - [dict size $touched]}] $reserved_count]

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {$failures} {
    puts "MANUFACTURING CHECK FAIL"
    exit 1
}
puts "MANUFACTURING CHECK PASS"
