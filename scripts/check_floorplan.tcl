# =============================================================================
# check_floorplan.tcl : Floorplan targets on a placed dogf database
# =============================================================================

# Usage: FLOORPLAN_DB=build/flow/place.odb openroad -exit scripts/check_floorplan.tcl
# FLOORPLAN_CHANGE may name a Tcl file that is sourced on the database first,
# as tests/cases/floorplan_bad.tcl does to show that every check can fail.

set ::env(THREADS) 1
source flow/dogf/setup.tcl

set failures 0
proc result {item ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $detail]
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
    puts "FAIL  database               none given in FLOORPLAN_DB"
    exit 1
}
read_db $::env(FLOORPLAN_DB)
if {[info exists ::env(FLOORPLAN_CHANGE)]} {
    source $::env(FLOORPLAN_CHANGE)
}

set tech      [[ord::get_db] getTech]
set die       [[block] getDieArea]
set core      [[block] getCoreArea]
set dbu       [[block] getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Flow settings
#------------------------------------------------------------------------------
result settings.utilization [expr {$utilization == 0.45}] "starting utilization $utilization"
result settings.aspect      [expr {$aspect == 1.33}] "aspect $aspect"
result settings.halo        [expr {$macro_halo >= 20.0}] "macro halo $macro_halo um"
result settings.layers      [expr {$signal_layers eq "met1-met4" && $clock_layers eq "met3-met4"}] \
    "signals $signal_layers, clocks $clock_layers"
set missing {}
foreach pattern {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__fa_* sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__conb_1} {
    if {$pattern ni $padded_masters} {
        lappend missing $pattern
    }
}
result settings.padding [expr {![llength $missing]}] "padded masters missing: [expr {[llength $missing] ? $missing : "none"}]"
result settings.reserved [expr {$reserved_layer eq "met4" && $reserved_every == 4}] "every $reserved_every $reserved_layer track"

#------------------------------------------------------------------------------
# Outline and utilization
#------------------------------------------------------------------------------
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio       [expr {$die_height / $die_width}]
result outline.aspect [expr {abs($ratio - 1.33) <= 0.005}] [format "%.1f x %.1f um, height/width %.4f" $die_width $die_height $ratio]

set cell_property  [odb::dbDoubleProperty_find [block] floorplan_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find [block] floorplan_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    result outline.utilization 0 "no floorplan areas in the database"
} else {
    set start [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]
    result outline.utilization [expr {abs($start - 0.45) <= 0.005}] [format "starting utilization %.4f" $start]
}

set placed_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "INFO  utilization now        %.4f (cells and macros, no taps)" [expr {$placed_area / $core_area}]]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set macros {}
foreach inst [macro_instances] {
    dict set macros [macro_owner $inst] $inst
}
set expected {}
dict for {slot columns} $macro_slots {
    foreach {side owner} $columns {
        lappend expected $owner
    }
}
result macros.count [expr {[lsort [dict keys $macros]] eq [lsort $expected]}] "[dict size $macros] of [llength $expected]"

set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set grid [$tech getManufacturingGrid]
set previous {}
dict for {slot columns} $macro_slots {
    foreach {side owner} $columns {
        if {![dict exists $macros $owner]} {
            result macros.$owner 0 "missing"
            continue
        }
        set inst [dict get $macros $owner]
        set box  [$inst getBBox]
        set problems {}

        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "status [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "off the manufacturing grid"
        }
        set west [expr {([$box xMin] + [$box xMax]) / 2 < $die_centre}]
        if {$west != ($side eq "west")} {
            lappend problems "in the wrong column"
        }

        # Port 0's clock pin stands for its control pins, which must face the spine.
        set clock_x ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "clk0"} {
                set clock_x [lindex [$iterm getAvgXY] 1]
            }
        }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$clock_x eq "" || ($west && $clock_x < $centre_x) || (!$west && $clock_x > $centre_x)} {
            lappend problems "port 0 faces away from the spine ([$inst getOrient])"
        }

        foreach {other other_box} $previous {
            lassign $other_box ox0 oy0 ox1 oy1
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                lappend problems "overlaps $other"
            }
        }
        lappend previous $owner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

        result macros.$owner [expr {![llength $problems]}] \
            [format "slot %s %s %s at (%.2f, %.2f) %s" $slot $side [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [join $problems ", "]]
    }
}

# Slots run north to south in each column.
foreach side {west east} {
    set tops {}
    dict for {slot columns} $macro_slots {
        set owner [dict get $columns $side]
        if {[dict exists $macros $owner]} {
            lappend tops [[[dict get $macros $owner] getBBox] yMax]
        }
    }
    result macros.order.$side [expr {$tops eq [lsort -integer -decreasing $tops]}] "slots 1 to 5 from north to south"
}

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach {owner macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders "[$inst getName] near $owner"
        }
    }
}
result keepout.halo [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

#------------------------------------------------------------------------------
# Padding
#------------------------------------------------------------------------------
# A padded cell keeps one free site on each side in its row.
set padded [masters_matching $padded_masters]
set site_width [[lindex [[block] getRows] 0] getSpacing]
set rows {}
foreach inst [[block] getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[[$inst getMaster] getName] in $padded}] [$inst getName]]
    }
}
set crowded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] x0 x1 left_padded left_name
        lassign [lindex $cells $i] y0 y1 right_padded right_name
        set need [expr {($left_padded || $right_padded) ? $site_width : 0}]
        if {$y0 - $x1 < $need} {
            lappend crowded $right_name
        }
    }
}
result padding.cells [expr {![llength $crowded]}] "[llength $crowded] padded cells without a free site [lrange $crowded 0 4]"

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {box} {
    global die
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}

set west_low  [[[dict get $macros [dict get $macro_slots 3 west]] getBBox] yMax]
set west_high [[[dict get $macros [dict get $macro_slots 2 west]] getBBox] yMin]
set east_low  [[[dict get $macros [dict get $macro_slots 4 east]] getBBox] yMax]
set east_high [[[dict get $macros [dict get $macro_slots 3 east]] getBBox] yMin]

set misplaced {}
set checked 0
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $bterm]
    if {![llength $box]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $box x0 y0 x1 y1 layer
    set edge [edge_of $box]
    set want ""
    foreach {side patterns} [list west $west_pins east $east_pins south $south_pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    set ok [expr {$edge eq $want}]
    if {$want eq "west" && ($y0 < $west_low || $y1 > $west_high)} { set ok 0 }
    if {$want eq "east" && ($y0 < $east_low || $y1 > $east_high)} { set ok 0 }
    if {$layer ni {met1 met2 met3 met4}} { set ok 0 }
    if {!$ok} {
        lappend misplaced "$name $edge $layer"
    }
    incr checked
}
result pins.sides [expr {![llength $misplaced]}] "$checked signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

foreach net [list $power_net $ground_net] {
    set layers {}
    set bterm [[block] findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    result pins.$net [expr {$layers eq "met5"}] "block pins on [expr {[llength $layers] ? $layers : "nothing"}]"
}

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------
# met5 carries power only: no signal wire and no signal pin there.
set high_signals 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                incr high_signals
            }
        }
    }
}
result layers.signals [expr {$high_signals == 0}] "$high_signals signal shapes on met5"

#------------------------------------------------------------------------------
# Reserved met4 tracks
#------------------------------------------------------------------------------
set layer      [$tech findLayer $reserved_layer]
set tracks     [[[block] findTrackGrid $layer] getGridX]
set half       [expr {[$layer getWidth] / 2}]
set reserved   {}
for {set i 0} {$i < [llength $tracks]} {incr i $reserved_every} {
    lappend reserved [lindex $tracks $i]
}

# Free span that each reserved track needs: the die height less macros. A
# track that crosses a macro may stop short of each macro edge by the pin gap.
set macro_spans {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set covered {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} {
        continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $covered $centre]} {
        dict set covered $centre 0
    }
    dict incr covered $centre [$box getDY]
}
set open_tracks {}
foreach x $reserved {
    set need [$die dy]
    foreach span $macro_spans {
        lassign $span mx0 mx1 my0 my1
        if {$x + $half > $mx0 && $x - $half < $mx1} {
            set need [expr {$need - ($my1 - $my0) - 2 * round($reserved_pin_gap * $dbu)}]
        }
    }
    set have [expr {[dict exists $covered $x] ? [dict get $covered $x] : 0}]
    if {$have < $need} {
        lappend open_tracks [format "%.2f" [um $x]]
    }
}
result reserved.blockages [expr {![llength $open_tracks]}] \
    "[llength $reserved] reserved tracks, [llength $open_tracks] not blocked across the die [lrange $open_tracks 0 4]"

# The block's own shapes on met4 (grid and pins) stay out of reserved tracks.
# The SRAMs' own met4 lies under them and is reported, not judged.
set intrusions 0
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $reserved_layer} {
                continue
            }
            foreach x $reserved {
                if {[$shape xMin] < $x + $half && [$shape xMax] > $x - $half} {
                    incr intrusions
                }
            }
        }
    }
}
foreach bterm [[block] getBTerms] {
    set box [pin_box $bterm]
    if {[llength $box] && [lindex $box 4] eq $reserved_layer} {
        foreach x $reserved {
            if {[lindex $box 0] < $x + $half && [lindex $box 2] > $x - $half} {
                incr intrusions
            }
        }
    }
}
result reserved.shapes [expr {$intrusions == 0}] "$intrusions grid or pin shapes in reserved tracks"

set under_macros 0
foreach x $reserved {
    foreach span $macro_spans {
        lassign $span mx0 mx1
        if {$x + $half > $mx0 && $x - $half < $mx1} {
            incr under_macros
            break
        }
    }
}
puts "INFO  reserved tracks over SRAMs $under_macros of [llength $reserved] (the SRAMs' own met4, not judged here)"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
