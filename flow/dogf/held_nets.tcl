# =============================================================================
# held_nets.tcl : nets held apart while others route alone
# =============================================================================
# A net routed alone, globally or in detail, needs every other net out of
# the router's sight: each signal net but those named in keep (a dict of
# names) is held apart from its cell pins and its global route guides, which
# are kept aside. Held as special nets instead, they stopped the router on
# their guides (DRT-0218), and without guides it crashed writing their pins'
# access points back (route_clock.tcl, run r10). Returns what
# restore_held_nets needs.
proc hold_nets_apart {keep} {
    set pins   {}
    set guides {}
    set pin_count   0
    set guide_count 0
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $keep [$net getName]]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms]} {
            dict set pins $net $iterms
            foreach iterm $iterms {
                $iterm disconnect
                incr pin_count
            }
        }
        set kept {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend kept [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        if {[llength $kept]} {
            dict set guides $net $kept
            incr guide_count [llength $kept]
        }
    }
    return [list $pins $guides $pin_count $guide_count]
}

# Connects the held nets' pins again and restores their guides; returns the
# numbers of pins and guides restored, and stops the stage if a guide is lost.
proc restore_held_nets {held} {
    lassign $held pins guides pin_count guide_count
    set connected 0
    dict for {net iterms} $pins {
        foreach iterm $iterms {
            $iterm connect $net
            incr connected
        }
    }
    set restored 0
    set box [odb::Rect]
    dict for {net kept} $guides {
        foreach item $kept {
            lassign $item layer via_layer x0 y0 x1 y1 congested jumper connected_to_term
            $box init $x0 $y0 $x1 $y1
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected_to_term
            incr restored
        }
    }
    if {$restored != $guide_count || $connected != $pin_count} {
        flow_error "restored $restored guides of $guide_count and $connected pins of $pin_count"
    }
    return [list $connected $restored]
}
