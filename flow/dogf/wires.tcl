# =============================================================================
# wires.tcl : routed wires of single nets
# =============================================================================
# The detailed router keeps a net whose first wire path is of type FIXED as
# it stands: it neither rips it up nor writes it back. A net's wire is marked
# so by encoding it again, op by op, with the new type and the same geometry.

# A net's wire as its list of ops and data, with each op's wire type bits
# and the colour ops taken out (the kit has one mask a layer), to compare a
# wire before and after it is encoded again
proc wire_ops {net} {
    set ops {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $ops
    }
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        set op [expr {[$wire getOpcode $index] & 0x1f}]
        if {$op ni {16 17}} {
            lappend ops $op [$wire getData $index]
        }
    }
    return $ops
}

# First path's wire type of a net's wire, or NONE without a wire
proc wire_type {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return NONE
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set type NONE
    if {[$decoder next] == $::odb::dbWireDecoder_PATH} {
        set type [$decoder getWireType]
    }
    $decoder -delete
    return $type
}

# Encodes a net's wire again with every path of the given type. Junctions
# refer to the points and vias of the new encoding through a map from the old
# ones. Returns the number of paths.
proc set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    # The decoder gives a patch rectangle's offsets only to C++ callers, so
    # they are read from the raw ops (14 is a rectangle, with three operands
    # after it), in the order the decoder meets them.
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        switch -- $op {
            0 { lappend ops [list PATH [$decoder getLayer]] }
            1 { lappend ops [list JUNCTION [$decoder getLayer] [$decoder getJunctionValue]] }
            2 { lappend ops [list SHORT [$decoder getLayer] [$decoder getJunctionValue]] }
            3 { lappend ops [list VWIRE [$decoder getLayer] [$decoder getJunctionValue]] }
            4 { lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]] }
            7 { lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
            8 {
                lappend ops [list RECT {*}[lindex $rects 0]]
                set rects [lrange $rects 1 end]
            }
            9 { lappend ops [list ITERM [$decoder getITerm]] }
            10 { lappend ops [list BTERM [$decoder getBTerm]] }
            11 { lappend ops [list RULE [$decoder getRule]] }
            default { error "wire of [$net getName]: unknown op $op" }
        }
    }
    $decoder -delete

    # A path's rule follows its path op, and is given to the encoder with it.
    set paths 0
    set junctions [dict create]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        set item [lindex $ops $index]
        set kind [lindex $item 0]
        set rule {}
        if {$kind in {PATH JUNCTION SHORT VWIRE} && $index + 1 < $count
            && [lindex $ops [expr {$index + 1}] 0] eq "RULE"} {
            set rule [lindex $ops [expr {$index + 1}] 1]
            incr index
        }
        switch -- $kind {
            PATH {
                incr paths
                $encoder newPath [lindex $item 1] $type {*}$rule
            }
            JUNCTION {
                incr paths
                $encoder newPath [dict get $junctions [lindex $item 2]] $type {*}$rule
            }
            SHORT {
                incr paths
                $encoder newPathShort [dict get $junctions [lindex $item 2]] [lindex $item 1] $type {*}$rule
            }
            VWIRE {
                incr paths
                $encoder newPathVirtualWire [dict get $junctions [lindex $item 2]] [lindex $item 1] $type {*}$rule
            }
            POINT {
                dict set junctions [lindex $item 1] [$encoder addPoint {*}[lrange $item 2 end]]
            }
            POINT_EXT {
                dict set junctions [lindex $item 1] [$encoder addPoint {*}[lrange $item 2 end]]
            }
            VIA {
                dict set junctions [lindex $item 1] [$encoder addVia [lindex $item 2]]
            }
            TECH_VIA {
                dict set junctions [lindex $item 1] [$encoder addTechVia [lindex $item 2]]
            }
            RECT {
                $encoder addRect {*}[lrange $item 1 end]
            }
            ITERM {
                $encoder addITerm [lindex $item 1]
            }
            BTERM {
                $encoder addBTerm [lindex $item 1]
            }
            RULE {
                error "wire of [$net getName]: rule without a path"
            }
        }
    }
    $encoder end
    $encoder -delete
    return $paths
}
