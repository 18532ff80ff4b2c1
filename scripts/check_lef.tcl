# =============================================================================
# check_lef.tcl : dogf abstract against the routed database
# =============================================================================

# Usage: LEF_FILE=build/flow/handoff/dogf.lef openroad -exit scripts/check_lef.tcl
# The LEF is read by the tool's own reader beside the final database.

if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source flow/dogf/setup.tcl

set failures 0
proc result {item ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-20s %s" $item $detail]
    } else {
        puts [format "FAIL  %-20s %s" $item $detail]
        incr failures
    }
}

proc give_up {item detail} {
    result $item 0 $detail
    puts "LEF CHECK FAIL"
    exit 1
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
set lef_file [expr {[info exists ::env(LEF_FILE)] ? $::env(LEF_FILE) : "$build_dir/handoff/$design.lef"}]
foreach file [list $build_dir/final.odb $lef_file] {
    if {![file readable $file]} {
        give_up input "$file can't be read"
    }
}
read_db $build_dir/final.odb
utl::redirectStringBegin
set failed [catch {read_lef $lef_file} message]
set log [utl::redirectStringEnd]
if {$failed || [regexp -line {^.*(ERROR|Error).*$} $log line]} {
    give_up input "$lef_file can't be read: [expr {$failed ? $message : $line}]"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    give_up input "$lef_file has no macro $design"
}
puts "INFO  abstract             $lef_file"

set tech [[ord::get_db] getTech]
set dbu  [[block] getDbUnitsPerMicron]
set die  [[block] getDieArea]
set met4 [$tech findLayer $reserved_layer]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# The first few findings, after a colon
proc listed {items} {
    return [expr {[llength $items] ? ": [join [lrange $items 0 2] {, }]" : ""}]
}

#------------------------------------------------------------------------------
# Size and pins
#------------------------------------------------------------------------------
result lef.size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "abstract [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"

# Shapes as sorted "layer x0 y0 x1 y1" texts, in die coordinates
proc shape_text {box dx dy} {
    return "[[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]"
}

set mismatched {}
set compared 0
set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [shape_text $box 0 0]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape_text $box [expr {-[$die xMin]}] [expr {-[$die yMin]}]]
        }
    }
    set shapes [lsort $shapes]
    incr compared
    if {![dict exists $lef_pins $name]} {
        lappend mismatched "$name missing"
        continue
    }
    lassign [dict get $lef_pins $name] direction lef_shapes
    dict unset lef_pins $name
    if {$direction ne [$bterm getIoType]} {
        lappend mismatched "$name is $direction, not [$bterm getIoType]"
    } elseif {$lef_shapes ne $shapes} {
        lappend mismatched "$name has [lindex $lef_shapes 0] against [lindex $shapes 0]"
    }
}
foreach name [dict keys $lef_pins] {
    lappend mismatched "$name is not a port"
}
result lef.pins [expr {![llength $mismatched]}] \
    "$compared ports, [llength $mismatched] differ[listed $mismatched]"

#------------------------------------------------------------------------------
# Block shapes
#------------------------------------------------------------------------------
# Layers that carry shapes, and every met4 box as {x0 y0 x1 y1}
set used {}
set boxes {}
proc add_box {layer x0 y0 x1 y1} {
    global used boxes met4
    dict set used [$layer getName] 1
    if {$layer eq $met4} {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
}

set via_cache {}
proc add_via {via x y} {
    global via_cache
    if {![dict exists $via_cache $via]} {
        set all [$via getBoxes]
        set left   [tcl::mathfunc::min {*}[lmap box $all {$box xMin}]]
        set bottom [tcl::mathfunc::min {*}[lmap box $all {$box yMin}]]
        dict set via_cache $via [lmap box $all {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} continue
            list [$box getTechLayer] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                [expr {[$box xMax] - $left}] [expr {[$box yMax] - $bottom}]
        }]
    }
    foreach entry [dict get $via_cache $via] {
        lassign $entry layer x0 y0 x1 y1
        add_box $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
}

proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
        set via [$shape getVia]
    }
    return $via
}

# Wires, grid and pins
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    add_via [via_of $shape] [$shape xMin] [$shape yMin]
                } else {
                    add_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                add_via [via_of $sbox] [$sbox xMin] [$sbox yMin]
            } else {
                add_box [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Cells and SRAMs, placed by their orientation
set master_shapes {}
foreach inst [[block] getInsts] {
    set cell [$inst getMaster]
    if {![dict exists $master_shapes $cell]} {
        set geometry [$cell getObstructions]
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend geometry {*}[$mpin getGeometry]
            }
        }
        dict set master_shapes $cell [lmap box $geometry {
            if {[$box getTechLayer] eq "NULL"} continue
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    foreach entry [dict get $master_shapes $cell] {
        lassign $entry layer x0 y0 x1 y1
        if {$layer ne $met4} {
            dict set used [$layer getName] 1
            continue
        }
        switch $orient {
            R0      { add_box $layer [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}] }
            MY      { add_box $layer [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}] }
            MX      { add_box $layer [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}] }
            R180    { add_box $layer [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}] }
            default { give_up input "[$inst getName] has met4 shapes and orientation $orient" }
        }
    }
}
puts "INFO  met4 shapes          [llength $boxes]"

#------------------------------------------------------------------------------
# Obstructions
#------------------------------------------------------------------------------
# For each layer, the x intervals that no full-height obstruction covers,
# in die coordinates
set obstructions {}
set rule_widths  {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    if {$layer eq $met4} {
        lappend rule_widths [$box getDesignRuleWidth]
    }
    if {[$box yMin] <= 0 && [$box yMax] >= [$die dy]} {
        dict lappend obstructions [$layer getName] [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box xMax] + [$die xMin]}]]
    }
}

proc gaps_of {intervals} {
    global die
    set gaps {}
    set left [$die xMin]
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {$x0 > $left} {
            lappend gaps [list $left $x0]
        }
        set left [expr {max($left, $x1)}]
    }
    if {$left < [$die xMax]} {
        lappend gaps [list $left [$die xMax]]
    }
    return $gaps
}

set unobstructed {}
set met4_gaps {}
foreach name [lsort [dict keys $used]] {
    set layer [$tech findLayer $name]
    if {[$layer getType] ni {ROUTING MASTERSLICE}} {
        continue
    }
    set gaps [gaps_of [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]]
    if {$layer eq $met4} {
        set met4_gaps $gaps
    } elseif {[llength $gaps]} {
        lappend unobstructed "$name open at x [um [lindex $gaps 0 0]] to [um [lindex $gaps 0 1]]"
    }
}
result lef.layers [expr {![llength $unobstructed]}] \
    "[dict size $used] layers with block shapes, [llength $unobstructed] not obstructed whole[listed $unobstructed]"

# The gap that holds x, or -1
set gap_starts [lmap gap $met4_gaps {lindex $gap 0}]
proc gap_at {x} {
    global met4_gaps gap_starts
    set i [lsearch -integer -sorted -bisect $gap_starts $x]
    if {$i >= 0 && $x < [lindex $met4_gaps $i 1]} {
        return $i
    }
    return -1
}

# Nothing of the block may lie in a met4 gap.
set exposed {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set i [lsearch -integer -sorted -bisect $gap_starts [expr {$x1 - 1}]]
    if {$i >= 0 && [lindex $met4_gaps $i 1] > $x0} {
        lappend exposed [format "(%s, %s)" [um $x0] [um $y0]]
    }
}
result lef.covered [expr {![llength $exposed]}] \
    "[llength $met4_gaps] met4 openings, [llength $exposed] block met4 shapes in them[listed $exposed]"

#------------------------------------------------------------------------------
# Reserved tracks
#------------------------------------------------------------------------------
# A reserved track is free where a minimum-width wire on it keeps the
# spacing, looked up by width, to every block met4 shape over the whole die
# height. Its opening is that wire and its spacing on either side.
set tracks     [[[block] findTrackGrid $met4] getGridX]
set first      [lindex $tracks 0]
set period     [expr {$reserved_every * ([lindex $tracks 1] - $first)}]
set reserved   [expr {([llength $tracks] + $reserved_every - 1) / $reserved_every}]
set half_width [expr {[$met4 getWidth] / 2}]
set clearance  [expr {$half_width + [$met4 getSpacing [$met4 getWidth] 0]}]

set near {}
set on   {}
set margins {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set width [expr {max(min($x1 - $x0, $y1 - $y0), [$met4 getWidth])}]
    if {![dict exists $margins $width]} {
        dict set margins $width [expr {$half_width + [$met4 getSpacing $width 0]}]
    }
    foreach {margin marks} [list [dict get $margins $width] near $half_width on] {
        set low  [expr {max(int(floor(double($x0 - $margin - $first) / $period)) + 1, 0)}]
        set high [expr {min(int(ceil(double($x1 + $margin - $first) / $period)) - 1, $reserved - 1)}]
        for {set k $low} {$k <= $high} {incr k} {
            dict set $marks $k 1
        }
    }
}

set closed {}
set free 0
for {set k 0} {$k < $reserved} {incr k} {
    if {[dict exists $near $k]} {
        continue
    }
    incr free
    set x [expr {$first + $k * $period}]
    set i [gap_at [expr {$x - $clearance}]]
    if {$i < 0 || [lindex $met4_gaps $i 1] < $x + $clearance} {
        lappend closed "[um $x]"
    }
}
# The openings are only as wide as the minimum spacing, so the met4
# obstruction must carry the minimum design rule width.
set rule_ok [expr {[llength $rule_widths] && [lsort -unique $rule_widths] eq [$met4 getWidth]}]
set rule    [expr {$rule_ok ? "[um [$met4 getWidth]] um" : "missing"}]
result lef.tracks [expr {$free > 0 && ![llength $closed] && $rule_ok}] \
    [format "%d of %d reserved tracks free, %d of them obstructed%s, met4 rule width %s" \
        $free $reserved [llength $closed] [listed $closed] $rule]
puts "INFO  reserved tracks      [expr {$reserved - [dict size $on]}] without a block shape on the wire, $free also clear by the spacing"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {$failures} {
    puts "LEF CHECK FAIL"
    exit 1
}
puts "LEF CHECK PASS"
