# =============================================================================
# eco.tcl : dogf engineering change on the routed database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] held_nets.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]

# An ECO names its database and its change script; both are given on the
# command line, so that the frozen design's own scripts stay as they are.
#
# The stage runs as a chain of sessions, each started by the Makefile with
# ECO_ROUND (and ECO_PHASE from round 1 on) set. Round 0 makes the change and
# saves the database with its incremental global route. Each later round
# routes the last round's database in detail (phase route), has it extracted
# in a session of its own, and then checks and repairs it on those
# parasitics (phase repair), see "Rounds" below.
# The detailed router keeps its own copy of the design from its first call in
# a session (it read the design once in run r15 H's three rounds), and a
# second call there did not route the trunk nets whose wires the diode repair
# had taken away: 25 of them stayed without a wire, while a fresh session's
# router on H's database routed all 25. So every detailed route has a session
# of its own.
set eco_start  $::env(ECO_START)
set eco_change $::env(ECO_CHANGE)
set eco_result $::env(ECO_RESULT)
set eco_round  $::env(ECO_ROUND)
set eco_phase  [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "route"}]
set eco_clock  [clock seconds]

# The setup repairs aim this far above zero. A repair sees the routed
# parasitics of the nets it leaves alone and placement estimates on the nets
# it changes, and the route after it comes back slower: in run r22 M each
# round's routed setup was 0.10 to 0.16 ns worse than its repair's estimate,
# and at run r23 O's round 1 the placement estimate of the 272 endpoints
# within 0.5 ns of failing was 0.096 ns more optimistic than their extracted
# slack at the median, 0.225 ns at the 90th percentile (0.05 ns before r23).
set eco_setup_margin 0.15

proc report_step {step} {
    global eco_clock
    set now [clock seconds]
    puts "ECO time $step [expr {$now - $eco_clock}] s"
    set eco_clock $now
}

#------------------------------------------------------------------------------
# Snapshot
#------------------------------------------------------------------------------
# Each net's pins, with their cells' masters and places, so that the nets
# whose pins change or move can be found after a change.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $pins]
}

proc signal_net_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}

proc changed_nets {before} {
    set changed {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# The router keeps a net's old wire unless it is taken away.
proc destroy_changed_wires {before} {
    set changed [changed_nets $before]
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $changed
}

# The change script calls this once it has made the edits that the global
# router can't follow. The router reads its routes back from the database's
# guides and can't merge them when a buffer goes (GRT-0703), so buffers are
# removed before, and each net changed so far is marked for rerouting by
# connecting one of its pins again. Changed nets take placement estimates,
# the others keep their extracted parasitics.
proc open_incremental_route {before} {
    set changed [changed_nets $before]
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -start_incremental
    foreach net $changed {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    est::set_parasitics_src placement
}

# Cells that stand unchanged since the snapshot (same master, same place)
# are locked around legalisation, so that only new, resized and moved cells
# move.
proc cell_masters {} {
    set masters {}
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $masters
}

proc legalise_changed_cells {masters} {
    set locked {}
    set moved 0
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $masters $name] &&
            [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr moved
        }
    }
    apply_padding
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $moved
}

# The cells placed by a change can take the access points of a pin on an
# unchanged cell beside them, whose net keeps its old wire. The router then
# stops with DRT-1231 and names that pin (run on r09's routed database, pin
# _29737_/S0). The wires of every signal net on the named pin's cell are
# destroyed, so that the router builds them again with new access, and the
# route is started again, at most five times. Any other error stops the stage.
# Guides on li1, met1 and met2 over the global route cells of a net's pins,
# for each net with two pins or more that has neither guides nor a wire
proc guide_unguided_nets {} {
    set tech  [[ord::get_db] getTech]
    set grid  [[block] getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set die   [[block] getDieArea]
    set count 0
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ||
            [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ||
            [llength [$net getGuides]] || [$net getWire] ne "NULL"} {
            continue
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend boxes [$bpin getBBox]
            }
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        # Out to the cell grid's lines
        set gx0 [$die xMin]
        foreach x $xs { if {$x <= $x0} { set gx0 $x } }
        set gy0 [$die yMin]
        foreach y $ys { if {$y <= $y0} { set gy0 $y } }
        set gx1 [$die xMax]
        foreach x [lreverse $xs] { if {$x >= $x1} { set gx1 $x } }
        set gy1 [$die yMax]
        foreach y [lreverse $ys] { if {$y >= $y1} { set gy1 $y } }
        set box [odb::Rect]
        $box init $gx0 $gy0 $gx1 $gy1
        foreach {layer via_layer to_term} {li1 met1 1 met1 li1 0 met2 met1 0} {
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
            $guide setIsConnectedToTerm $to_term
        }
        incr count
    }
    return $count
}

#------------------------------------------------------------------------------
# Trunk nets that a change routes again
#------------------------------------------------------------------------------
# A trunk net is a clock net that feeds a buffer, an inverter or a cell that
# is no clock sink, as the manufacturability check defines it (the two share
# clock_trunk_nets in flow/dogf/clock_cells.tcl).
# Names of the trunk nets, as a dict (clock_cells.tcl)
proc trunk_net_names {} {
    lassign [clock_trunk_nets {core_clk obj_clk}] trunk leaves missing
    if {[llength $missing]} {
        flow_error "no port net for $missing"
    }
    return $trunk
}

# The incremental global route gives a trunk net that a change routes again
# the signal layers: in run r19 D the gate copy nets that took the change's
# useful-skew buffers, and so became trunk nets, got guides on met1 and met2
# only (227.36 um of trunk wire below met3 after the first round), and in D2
# the two rib nets that took the ECO's diodes were routed again on the signal
# layers whole (881.51 um). So, once the incremental route has ended, the
# trunk nets among the nets it routed get the trunk rule and are routed
# globally again alone, with the layer range narrowed to the clock layers, as
# the route_clock stage routes the trunk: every other net is held apart from
# its cell pins and its guides, which are kept aside and restored after. Tried
# on r19 D's first round, whose seven trunk nets without wires had 22 guides
# below met3 longer than one global route cell (379.5 um), this took 24 s
# and left none such: below met3 they kept only their pins' cells. (An
# incremental route with the layer range narrowed left the guides as they
# were.)
proc route_trunk_nets_alone {nets} {
    global signal_layers clock_layers trunk_rule
    set trunk   [trunk_net_names]
    set targets {}
    foreach net $nets {
        if {[dict exists $trunk [$net getName]] && [$net getWire] eq "NULL"} {
            lappend targets $net
        }
    }
    if {![llength $targets]} {
        return {}
    }
    set keep {}
    foreach net $targets {
        dict set keep [$net getName] 1
        if {[$net getNonDefaultRule] ne $trunk_rule} {
            $net setNonDefaultRule $trunk_rule
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    set held [hold_nets_apart $keep]
    set_routing_layers -signal $clock_layers -clock $clock_layers
    global_route -allow_congestion
    set_routing_layers -signal $signal_layers -clock $clock_layers
    restore_held_nets $held
    foreach net $targets {
        if {![llength [$net getGuides]]} {
            flow_error "trunk net [$net getName] has no guides after its route on the clock layers"
        }
    }
    return [lmap net $targets {$net getName}]
}

# The signal nets in markers, once the incremental route has ended, are
# routed again alone on the signal layers, with every other net held apart
# as for the trunk: in run r21 K the incremental route gave the two slew
# buffer nets of run I's markers the same route again, over u_bank1 and
# u_bank2 on met3 (their loads stand beyond the SRAMs from their buffers),
# and the detailed router left the same shorts with the SRAMs.
proc route_signal_nets_alone {names} {
    set targets {}
    foreach name $names {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} {
            lappend targets $net
        }
    }
    if {![llength $targets]} {
        return {}
    }
    set keep {}
    foreach net $targets {
        dict set keep [$net getName] 1
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    set held [hold_nets_apart $keep]
    global_route -allow_congestion
    restore_held_nets $held
    foreach net $targets {
        if {![llength [$net getGuides]]} {
            flow_error "net [$net getName] has no guides after its route alone"
        }
    }
    return [lmap net $targets {$net getName}]
}

# Runs after each incremental route: the trunk nets among the given nets are
# routed again on the clock layers, and listed.
proc report_trunk_reroute {label nets} {
    set names [route_trunk_nets_alone $nets]
    puts "ECO $label nets rerouted: [llength $nets], trunk nets among them routed on the clock layers: [llength $names] [lrange $names 0 19]"
}

# A detailed route that stops on a pin without an access point (DRT-1231)
# takes away the wires of that pin's cell and returns the pin; it returns ""
# once the route has run to its end. The caller saves the database and
# routes again in a new session: in run r19 D a second detailed route in the
# same session, after DRT-1231 at u_resolve.cluster_map[198]'s RESET_B, began
# from 7,847 violations and ended at 2,526, while a new session on the same
# database passed the pin access.
proc detailed_route_or_access_stop {drc_report} {
    set log ""
    set route [list detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1]
    if {![catch {tee -variable log $route} message]} {
        return ""
    }
    if {$message ne "DRT-1231" ||
        ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
        error "detailed route stopped: $message"
    }
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "detailed route stopped at pin $inst_name/$pin_name of no cell in the database"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO route stopped at pin $inst_name/$pin_name (DRT-1231): wires of $destroyed nets destroyed"
    if {$destroyed == 0} {
        error "detailed route stopped at pin $inst_name/$pin_name, whose cell has no routed net to take away"
    }
    global access_stop_file
    set out [open $access_stop_file a]
    puts $out $inst_name
    close $out
    return $inst_name/$pin_name
}

# In run r19 D2 the route of every round from round 2 on stopped on the same
# pin (u_resolve.cluster_map[198]'s RESET_B), and each time the new session,
# with that cell's wires taken away, routed clean; each stop cost a route's
# first passes, about 17 minutes. Why the pin loses its access point was not
# found. So the cells of the stops so far in the stage (listed in the
# access stop file) have their wires taken away before each later route.
proc clear_access_stop_cells {} {
    global access_stop_file
    if {![file exists $access_stop_file]} {
        return 0
    }
    set in [open $access_stop_file]
    set names [lsort -unique [split [string trim [read $in]] "\n"]]
    close $in
    set destroyed 0
    foreach name $names {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
    }
    return $destroyed
}

#------------------------------------------------------------------------------
# Routing and antennas
#------------------------------------------------------------------------------
# Rerouted long nets can break the antenna rule again, so diode repair and
# routing alternate for up to three rounds, each in a session of its own. The diodes are padded like the
# scan flops while they are legalised, because the legaliser does not keep
# the padding of the locked cells beside them.
set fill_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set diode_master sky130_fd_sc_hd__diode_2

# The nitride poly cut (npc) of an and2_0 steps back 0.16 um from its left
# edge, and a decap_12 abutting there closes that step into a notch under the
# deck's 0.27 um spacing (npc.2, one violation in run r15 H at and2_0
# _37658_). The kit's other decaps don't: every cell of the library was put
# beside each decap in both row orientations and the npc checked for spacing
# with KLayout (runs/r16_trunk_npc.rst). A decap_12 filler at an and2_0's
# left edge is therefore changed for a decap_8 and a decap_4 in its place.
set npc_filler_swaps {
    sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__decap_12 {sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_4}
}

# The pins over the antenna rule in a report of check_antennas
# (-report_file): a list of {net pin} names, each pin as instance/terminal.
# A line of any other form stops the stage.
proc antenna_report_pins {report_file} {
    if {![file readable $report_file]} {
        flow_error "antenna report $report_file missing"
    }
    set channel [open $report_file]
    set net ""
    set pin ""
    set found {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)\s*$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^  Pin: +(\S+) \(\S+\)\s*$} $line -> pin]} {
        } elseif {[regexp {^\s*$} $line]
                  || [regexp {^    Layer: \S+\s*$} $line]
                  || [regexp {^      (Partial|Cumulative) area ratio: +[0-9.]+\s*$} $line]
                  || [regexp {^      Required ratio: +[0-9.]+ \([A-Za-z ]+\)\s*$} $line]} {
        } elseif {[regexp {^      Required ratio: +[0-9.]+ \([A-Za-z ]+\) \(VIOLATED\)\s*$} $line]} {
            if {$net eq "" || $pin eq ""} {
                flow_error "antenna report $report_file: a violation outside a net and pin"
            }
            if {[list $net $pin] ni $found} {
                lappend found [list $net $pin]
            }
        } else {
            close $channel
            flow_error "antenna report $report_file: unparsed line '$line'"
        }
    }
    close $channel
    return $found
}

# An input pin whose net breaks the antenna rule although diodes stand on it
# from an earlier repair gets a buffer beside it instead of more diodes: the
# buffer's output then drives the short wire to the pin, and the long wire
# ends at the buffer's input. Diodes alone seldom serve, since the first
# raises a met layer's limit from 400 to about 2,780 and each further one by
# only 174 (the technology LEF's curve), while the repair gives a gate ten
# at most; a buffer's input gate instead divides the ratio. So an SRAM pin
# (0.06 um2 in the flow's LEF copy) gets a buf_4 (0.2475 um2), and a cell's
# pin a buf_8 (0.7425 um2, three to six times a register's data input),
# under which a met4 piece that joins its driver may be some 1,300 um long.
# The buffers' own inputs are left to the diodes, so that buffers don't
# chain. Clock nets and clock pins are left to the diodes too, since a buffer
# there would change the tree, and so is a pin whose setup slack could not
# take a buffer's delay.
set antenna_buffer_master sky130_fd_sc_hd__buf_4
set antenna_cell_buffer_master sky130_fd_sc_hd__buf_8
set antenna_buffer_slack  0.5
proc buffer_antenna_pins {report_file} {
    global antenna_buffer_master antenna_cell_buffer_master antenna_buffer_slack eco_round diode_master
    set block_master [[ord::get_db] findMaster $antenna_buffer_master]
    set cell_master  [[ord::get_db] findMaster $antenna_cell_buffer_master]
    set count 0
    set lines {}
    foreach item [antenna_report_pins $report_file] {
        lassign $item net_name pin_name
        set net [[block] findNet $net_name]
        set slash [string last / $pin_name]
        # The report may give an instance's brackets with or without the
        # database's escapes.
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[block] findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$net eq "NULL" || $inst eq "NULL"} {
            flow_error "antenna report names $net_name $pin_name, not in the database"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            flow_error "antenna report names $pin_name on $net_name, not a connected pin"
        }
        if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL" ||
            [string match eco_antbuf_* [$inst getName]]} {
            continue
        }
        # The slew mending runs first and may have moved the pin onto a new
        # net behind a buffer (in run r24 A's round 1 it moved a reported
        # pin, eco_slewbuf_0_32/A, off net35932). That net is routed anew, so
        # the pin is left to the next round's check.
        set current [[$iterm getNet] getName]
        if {$current ne [$net getName]} {
            if {![string match "eco_slewnet_${eco_round}_*" $current]} {
                flow_error "antenna report names $pin_name on $net_name, not a pin of that net"
            }
            lappend lines "$pin_name moved to $current by the slew mending"
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [clock_port_property $iterm is_clock]} {
            continue
        }
        set diodes 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $diode_master} {
                incr diodes
            }
        }
        if {$diodes == 0} {
            continue
        }
        set sta_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $sta_pin slack_max]
        if {$slack eq "" || $slack < $antenna_buffer_slack} {
            lappend lines "$pin_name kept (setup slack $slack ns)"
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] ok x y
            set master $block_master
        } else {
            lassign [$inst getLocation] x y
            set master $cell_master
        }
        set index "${eco_round}_$count"
        build_buffer $master eco_antbuf_$index eco_antnet_$index $net [list $iterm] [expr {round($x)}] [expr {round($y)}]
        lappend lines [format "%s (%s, %d diodes, setup slack %.3f ns)" $pin_name $net_name $diodes $slack]
        incr count
    }
    return [list $count $lines]
}
proc swap_npc_fillers {swaps} {
    set fillers {}
    foreach inst [[block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            set box [$inst getBBox]
            dict set fillers [list [$box yMin] [$box xMax]] $inst
        }
    }
    set swapped 0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach {cell filler parts} $swaps {
            if {$master ne $cell} {
                continue
            }
            set box [$inst getBBox]
            set key [list [$box yMin] [$box xMin]]
            if {![dict exists $fillers $key]} {
                continue
            }
            set old [dict get $fillers $key]
            if {[[$old getMaster] getName] ne $filler} {
                continue
            }
            lassign [$old getLocation] x y
            set orient [$old getOrient]
            set name [$old getName]
            odb::dbInst_destroy $old
            set index 0
            foreach part $parts {
                set new [odb::dbInst_create [block] [[ord::get_db] findMaster $part] ${name}_npc$index]
                $new setOrient $orient
                $new setLocation $x $y
                $new setPlacementStatus PLACED
                set x [[$new getBBox] xMax]
                incr index
            }
            incr swapped
        }
    }
    return $swapped
}

#------------------------------------------------------------------------------
# Slew on routed parasitics
#------------------------------------------------------------------------------
# The slew repair works on placement estimates, which take a net's shortest
# tree. A routed net that runs round an SRAM is much longer: in run r16 K
# the wire buffer wire29352 drove u_bank2.u_macro/din0[8] at (591, 713) from
# (593, 1155) through 0.177 pF of routed wire, where the estimate's straight
# 442 um holds about half that, and the pin ended at 0.853 ns against the
# 0.75 ns limit after three repairs had passed it as clean. So while the
# extracted parasitics are loaded, each pin over slew_share of its limit
# (the limit's violators, and the SRAM input pins, which lie at the end of
# the longest nets) has its driver sized up in its own family (buf_6 to
# buf_8, buf_12, buf_16), the smallest size that brings the pin within the
# share, or the largest that improves it. Extraction holds while only the
# driver's master changes. A driver that is no standard cell (an SRAM
# output, a port) is listed and left.
# A pin's limit is the one that the violator report gives, else the
# design's own limit in the SDC.
# The pins are taken against the design limit lowered to slew_share of it,
# so that pins just below the limit are mended too: in run r23 Q the
# antenna-only round found the scan-enable net net35286 at 0.737 ns, under
# the 0.75 ns limit and so not listed, and its diodes and route then took
# eight of its pins to 0.753 ns with no repair after them.
proc slew_check_pins {slew_share} {
    global func_sdc
    set sdc [open $func_sdc]
    set text [read $sdc]
    close $sdc
    if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> design_limit]} {
        error "no design slew limit (set_max_transition) in $func_sdc"
    }
    set share_limit [format %.4f [expr {$slew_share * $design_limit}]]
    set_max_transition $share_limit [current_design]
    set text ""
    tee -quiet -variable text {report_check_types -max_slew -violators -digits 4}
    set_max_transition $design_limit [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit]} {
            if {abs($limit - $share_limit) < 1e-4} {
                set limit $design_limit
            }
            dict set pins $name $limit
        }
    }
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $pins $name]} {
                dict set pins $name $design_limit
            }
        }
    }
    return $pins
}

proc driver_sizes {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master_name -> base size]
        || [string match *clk* $base]} {
        return {}
    }
    set larger {}
    foreach candidate {1 2 3 4 6 8 12 16} {
        if {$candidate > $size && [[ord::get_db] findMaster ${base}_$candidate] ne "NULL"} {
            lappend larger ${base}_$candidate
        }
    }
    return $larger
}

proc upsize_slew_drivers {slew_share} {
    set resized {}
    set left {}
    set over {}
    dict for {name limit} [slew_check_pins $slew_share] {
        set pin [lindex [get_pins -quiet [string map {[ \\[ ] \\]} $name]] 0]
        if {$pin eq ""} {
            set pin [lindex [get_pins -quiet $name] 0]
        }
        if {$pin eq ""} {
            error "slew check pin $name not found"
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_share * $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set dbnet [expr {$net eq "" ? "NULL" : [[block] findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]}]
        set driver "NULL"
        if {$dbnet ne "NULL"} {
            foreach iterm [$dbnet getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
            lappend left [format "%s %.3f (no cell driver)" $name $slew]
            continue
        }
        set original [[$driver getMaster] getName]
        set kept $original
        set best $slew
        foreach master [driver_sizes $original] {
            $driver swapMaster [[ord::get_db] findMaster $master]
            set new_slew [get_property $pin slew_max]
            if {$new_slew < $best} {
                set kept $master
                set best $new_slew
            }
            if {$new_slew <= $slew_share * $limit} {
                break
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $kept]
        if {$kept eq $original} {
            lappend left [format "%s %.3f (%s %s)" $name $slew [$driver getName] $original]
        } else {
            lappend resized [format "%s %.3f>%.3f (%s %s>%s)" $name $slew $best [$driver getName] \
                [string map {sky130_fd_sc_hd__ ""} $original] [string map {sky130_fd_sc_hd__ ""} $kept]]
        }
        if {$best > $slew_share * $limit && [$dbnet getSigType] ne "CLOCK" && ![string match *clk* $kept]} {
            dict lappend over [$dbnet getName] [list [sta::sta_to_db_pin $pin] [get_property $pin direction]]
        }
    }
    puts "ECO routed slew drivers sized up: [llength $resized]"
    foreach line $resized {
        puts "ECO routed slew $line"
    }
    puts "ECO routed slew pins left: [llength $left] $left"
    # Drivers over their capacitance limit on the routed parasitics take a
    # buffer at their pin too: in run r20 F the moment table's dout1[4]
    # drove 42.28 fF (limit 27.56 fF) through the whole ECO, an SRAM output
    # that no sizing reaches.
    set text ""
    tee -quiet -variable text {report_check_types -max_capacitance -violators}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            set pin [lindex [get_pins -quiet [string map {[ \\[ ] \\]} $name]] 0]
            if {$pin eq ""} {
                set pin [lindex [get_pins -quiet $name] 0]
            }
            if {$pin eq "" || [get_property $pin direction] ne "output"} {
                continue
            }
            set dbnet [[block] findNet [string map {[ \\[ ] \\]} [get_full_name [get_nets -of_objects $pin]]]]
            if {$dbnet ne "NULL" && [$dbnet getSigType] ne "CLOCK"} {
                dict lappend over [$dbnet getName] [list [sta::sta_to_db_pin $pin] output]
            }
        }
    }
    puts "ECO routed slew and capacitance buffers: [buffer_slew_nets $over]"
    return [llength $resized]
}

# A buffer of the given master, built in the database at x y, that takes the
# given load pins from feed_net onto a new net; returns {buffer net}
proc build_buffer {master inst_name net_name feed_net loads x y} {
    set buffer  [odb::dbInst_create [block] $master $inst_name]
    set new_net [odb::dbNet_create [block] $net_name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $buffer $new_net]
}

# A pin that no size of its driver brings within the share gets a buffer:
# in run r20 F the rounds left 12 to 15 slew pins, at a222oi_1 outputs (the
# kit has no larger a222oi) driving routed nets of 0.75 to 0.81 ns, and at
# a buf_16's far load behind a long wire (0.872 ns), which the slew repair
# after it did not see on its placement estimates. Where the driver's own
# output is over, the buffer stands at the driver and takes every load;
# where only loads are, it stands at their centre and takes those loads.
# The buffer is built in the database, as the change's clock buffers are
# (insert_buffer with one load pin stopped run r14's session).
set slew_buffer_master sky130_fd_sc_hd__buf_6
proc buffer_slew_nets {over} {
    global slew_buffer_master eco_round
    set master [[ord::get_db] findMaster $slew_buffer_master]
    set count 0
    set names {}
    dict for {net_name pins} $over {
        set net [[block] findNet $net_name]
        set driver_over 0
        set loads {}
        foreach item $pins {
            lassign $item iterm direction
            if {$direction eq "output"} {
                set driver_over 1
            } elseif {$iterm ne "NULL"} {
                lappend loads $iterm
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]]} {
            continue
        }
        if {$driver_over} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[[[$driver getInst] getMaster] isBlock]} {
                lassign [$driver getAvgXY] ok x y
                set x [expr {round($x)}]
                set y [expr {round($y)}]
            } else {
                lassign [[$driver getInst] getLocation] x y
            }
        } else {
            set x 0
            set y 0
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] lx ly
                incr x $lx
                incr y $ly
            }
            if {[llength $loads]} {
                set x [expr {round($x / double([llength $loads]))}]
                set y [expr {round($y / double([llength $loads]))}]
            }
        }
        if {![llength $loads]} {
            continue
        }
        set index "${eco_round}_$count"
        build_buffer $master eco_slewbuf_$index eco_slewnet_$index $net $loads $x $y
        lappend names "$net_name ([llength $loads] loads[expr {$driver_over ? ", at the driver" : ""}])"
        incr count
    }
    return "$count $names"
}

#------------------------------------------------------------------------------
# Slow complex cells on failing paths
#------------------------------------------------------------------------------
# Some complex cells of the kit stack three or four transistors in series, or
# have only a weak size, and at the slow corner they are the slowest stages on
# the labeler's worst paths, where no larger size speeds them up. In run r22
# M the worst path (node_label to pair_label, -0.454 ns) ran through two
# or4_4 of 1.163 and 1.191 ns and an or3_4 of 0.806 ns; once those were
# rebuilt (run r23 O), the worst path at round 1 ran through an xnor3_2 of
# 0.957 ns, an a311o_4 of 0.753 ns and a maj3_4 of 0.770 ns, and a222oi_1
# cells (the kit's only size) took 0.5 to 0.65 ns on others. Such a cell,
# where it stands on a path with less than slow_cell_slack of slack and takes
# more than slow_cell_delay, is rebuilt as two levels of smaller cells of the
# same function, each with stacks of two or three; the timing repair that
# follows sizes them. The new cells stand at the old cell's place, and the
# legalisation after the change finds them free sites.
set slow_cell_slack 0.3
set slow_cell_delay 0.5

# The two-level form of a cell as steps {master_base {new_pin from ...}};
# "from" is a pin of the old cell or n<k>, the output of step k. The last
# step drives the old cell's output net. Each form has the old cell's
# function (the kit's Liberty functions, checked for every input value by
# tests/check_cell_rebuild.py).
proc slow_cell_steps {master_name} {
    if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_[0-9]+$} $master_name -> kind]} {
        return {}
    }
    switch $kind {
        or4    { return {{nor2 {A A B B}} {nor2 {A C B D}} {nand2 {A n0 B n1}}} }
        or4b   { return {{nor2 {A A B B}} {nor2b {A C B_N D_N}} {nand2 {A n0 B n1}}} }
        or4bb  { return {{nor2 {A A B B}} {and2 {A C_N B D_N}} {nand2 {A n0 B n1}}} }
        or3    { return {{nor2 {A A B B}} {nand2b {B n0 A_N C}}} }
        or3b   { return {{nor2 {A A B B}} {nand2 {A n0 B C_N}}} }
        xnor3  { return {{xor2 {A A B B}} {xnor2 {A n0 B C}}} }
        xor3   { return {{xor2 {A A B B}} {xor2 {A n0 B C}}} }
        maj3   { return {{nand2 {A A B B}} {nand2 {A A B C}} {nand2 {A B B C}} {nand3 {A n0 B n1 C n2}}} }
        a311o  { return {{nand3 {A A1 B A2 C A3}} {nor2 {A B1 B C1}} {nand2 {A n0 B n1}}} }
        a222oi { return {{nand2 {A A1 B A2}} {nand2 {A B1 B B2}} {nand2 {A C1 B C2}} {and3 {A n0 B n1 C n2}}} }
    }
    return {}
}

proc output_mterm_name {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no output pin"
}

proc rebuild_slow_cells {} {
    global slow_cell_slack slow_cell_delay eco_round
    set found {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max $slow_cell_slack] {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                set master [get_property [get_lib_cells -of_objects $cell] name]
                set delay [expr {$arrival - $previous}]
                if {[llength [slow_cell_steps $master]] && $delay > $slow_cell_delay} {
                    dict set found [get_full_name $cell] $delay
                }
            }
            set previous $arrival
        }
    }
    set rebuilt {}
    set index 0
    dict for {name delay} $found {
        set inst [[block] findInst $name]
        set master [[$inst getMaster] getName]
        regexp {_([0-9]+)$} $master -> size
        set last_size [expr {$size < 2 ? 2 : ($size > 4 ? 4 : $size)}]
        set steps [slow_cell_steps $master]
        set pin_nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                dict set pin_nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set output_name [output_mterm_name [$inst getMaster]]
        lassign [$inst getLocation] x y
        set outputs {}
        set last [expr {[llength $steps] - 1}]
        for {set step 0} {$step <= $last} {incr step} {
            lassign [lindex $steps $step] base wiring
            set cell_size [expr {$step == $last ? $last_size : 2}]
            set new_master [[ord::get_db] findMaster sky130_fd_sc_hd__${base}_$cell_size]
            set new_inst [odb::dbInst_create [block] $new_master eco_cell_${eco_round}_${index}_$step]
            foreach {new_pin from} $wiring {
                [$new_inst findITerm $new_pin] connect [dict get $pin_nets $from]
            }
            if {$step == $last} {
                set output_net [dict get $pin_nets $output_name]
            } else {
                set output_net [odb::dbNet_create [block] eco_cellnet_${eco_round}_${index}_$step]
                dict set pin_nets n$step $output_net
            }
            $new_inst setLocation $x $y
            $new_inst setPlacementStatus PLACED
            lappend outputs [$new_inst findITerm [output_mterm_name $new_master]] $output_net
        }
        # The old cell goes before the new cells' outputs take its nets.
        odb::dbInst_destroy $inst
        foreach {iterm net} $outputs {
            $iterm connect $net
        }
        lappend rebuilt [format "%s %s %.3f ns" $name [string map {sky130_fd_sc_hd__ ""} $master] $delay]
        incr index
    }
    return $rebuilt
}

#------------------------------------------------------------------------------
# Route markers at the clock trunk
#------------------------------------------------------------------------------
# The route_clock stage fixes the clock trunk's wires, so the detailed router
# routes the signal nets around them. Where a signal cell's pin abuts a trunk
# cell's input, the trunk's pin access on met1 leaves the signal pin no access
# of its own, and the route stage ends with a marker that it cannot clear (42
# markers, each between a trunk net and a signal net on met1, in the routes of
# runs r14, r17 and r18; the four read in run r18 B each lay between a signal
# cell's pin and the trunk cell or diode that it abuts). A trunk net that the
# router may mend (ROUTED) is routed again with met1 and met2 well away from
# its pins: in run r17 K the 28 trunk nets so released carried 233.8 um of
# trunk wire below met3. So the signal cell of such a marker is moved away
# from the trunk cell instead, to the nearest free place within twelve sites
# and two rows, and its nets are routed again. Only the trunk nets of markers
# that no move clears are released to the router.
proc marker_records {report_file} {
    if {![file exists $report_file]} {
        flow_error "no marker report $report_file"
    }
    set dbu [[block] getDbUnitsPerMicron]
    set records {}
    set nets {}
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            # Split on blanks, not as a Tcl list, which would drop the escapes
            # of names such as g_lane\[5\].u_lane.level_new\[7\].
            set nets {}
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    set net [[block] findNet $name]
                    if {$net eq "NULL"} {
                        flow_error "the marker report names net $name, which is not in the database"
                    }
                    lappend nets $net
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend records [list $nets [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        }
    }
    close $report
    return $records
}

proc is_fixed_trunk {net} {
    global trunk_rule
    return [expr {[$net getNonDefaultRule] eq $trunk_rule && [wire_type $net] eq "FIXED"}]
}

# Distance from a point to a box, in database units
proc box_distance {box x y} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    return [expr {hypot($dx, $dy)}]
}

proc nearest_cell {net x y} {
    set best ""
    set best_distance 1e30
    foreach iterm [$net getITerms] {
        set distance [box_distance [[$iterm getInst] getBBox] $x $y]
        if {$distance < $best_distance} {
            set best [$iterm getInst]
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Placed cells by row as {x0 x1 name}, padded masters with their padding
proc row_spans {} {
    global padded_masters site_width
    set padded {}
    foreach master_name [masters_matching $padded_masters] {
        dict set padded $master_name 1
    }
    set spans {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site_width : 0}]
        dict lappend spans [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
    }
    return [list $spans $padded]
}

proc span_is_free {spans y x0 x1 own} {
    if {![dict exists $spans $y]} {
        return 1
    }
    foreach span [dict get $spans $y] {
        lassign $span a b name
        if {$name ne $own && $a < $x1 && $b > $x0} {
            return 0
        }
    }
    return 1
}

proc span_in_row {y x0 x1} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return 1
        }
    }
    return 0
}

proc span_off_macros {y0 x0 x1 y1} {
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 0
        }
    }
    return 1
}

# Places for a cell near its own, nearest first: two to twelve sites along
# its row away from the trunk cell, then the same reach both ways in the two
# rows above and below, each with its row's orientation.
proc cell_slots {box away} {
    global site_width
    set rows {}
    foreach row [[block] getRows] {
        dict set rows [[$row getBBox] yMin] [$row getOrient]
    }
    set height [$box getDY]
    set slots {}
    foreach rows_off {0 1 -1 2 -2} {
        set y [expr {[$box yMin] + $rows_off * $height}]
        if {![dict exists $rows $y]} {
            continue
        }
        set orient [dict get $rows $y]
        foreach sites {2 3 4 5 6 7 8 9 10 11 12} {
            set directions [expr {$rows_off == 0 ? [list $away] : [list $away [expr {-$away}]]}]
            foreach direction $directions {
                set x [expr {[$box xMin] + $direction * $sites * $site_width}]
                lappend slots [list [expr {abs($sites * $site_width) + abs($rows_off) * $height}] $x $y $orient]
            }
        }
    }
    return [lmap slot [lsort -integer -index 0 $slots] {lrange $slot 1 end}]
}

# Moves the signal cells of trunk markers; returns the markers left
proc move_cells_off_trunk {records} {
    global site_width
    lassign [row_spans] spans padded
    set left {}
    set moved {}
    foreach record $records {
        lassign $record nets box
        lassign $box bx0 by0 bx1 by1
        set cx [expr {($bx0 + $bx1) / 2}]
        set cy [expr {($by0 + $by1) / 2}]
        set trunk_nets  {}
        set signal_nets {}
        foreach net $nets {
            if {[is_fixed_trunk $net]} {
                lappend trunk_nets $net
            } else {
                lappend signal_nets $net
            }
        }
        if {[llength $trunk_nets] != 1 || [llength $signal_nets] == 0} {
            lappend left $record
            continue
        }
        lassign [nearest_cell [lindex $trunk_nets 0] $cx $cy] trunk_cell trunk_distance
        set cell ""
        set cell_distance 1e30
        foreach net $signal_nets {
            lassign [nearest_cell $net $cx $cy] candidate distance
            if {$distance < $cell_distance} {
                set cell $candidate
                set cell_distance $distance
            }
        }
        if {$cell ne "" && [dict exists $moved [$cell getName]]} {
            # Another marker at the same pin has moved the cell already.
            continue
        }
        if {$cell eq "" || $trunk_cell eq "" || $cell_distance > 500 || $trunk_distance > 3000 ||
            [$cell getPlacementStatus] ne "PLACED" || [[$cell getMaster] isBlock]} {
            lappend left $record
            continue
        }
        set box   [$cell getBBox]
        set tbox  [$trunk_cell getBBox]
        set away  [expr {[$box xMin] + [$box xMax] < [$tbox xMin] + [$tbox xMax] ? -1 : 1}]
        set pad   [expr {[dict exists $padded [[$cell getMaster] getName]] ? $site_width : 0}]
        set width [expr {[$box xMax] - [$box xMin]}]
        set done  0
        foreach candidate [cell_slots $box $away] {
            lassign $candidate x0 y orient
            set x1 [expr {$x0 + $width}]
            # One free site beyond the padding on both sides, so that the cell
            # abuts no other cell where it goes.
            if {[span_is_free $spans $y [expr {$x0 - $pad - $site_width}] [expr {$x1 + $pad + $site_width}] [$cell getName]] &&
                [span_in_row $y $x0 $x1] && [span_off_macros $y $x0 $x1 [expr {$y + [$box getDY]}]]} {
                set old_y [$box yMin]
                $cell setOrient $orient
                $cell setLocation $x0 $y
                set row [dict get $spans $old_y]
                set index [lsearch -index 2 -exact $row [$cell getName]]
                dict set spans $old_y [lreplace $row $index $index]
                dict lappend spans $y [list [expr {$x0 - $pad}] [expr {$x1 + $pad}] [$cell getName]]
                dict set moved [$cell getName] [list [expr {$x0 - [$box xMin]}] [expr {$y - $old_y}]]
                set done 1
                break
            }
        }
        if {!$done} {
            lappend left $record
        }
    }
    puts "ECO signal cells moved off trunk cells: [dict size $moved] ([join [lrange [dict keys $moved] 0 9] {, }])"
    return $left
}

# The trunk nets of the given markers are set ROUTED, so that the router can
# mend them.
proc release_trunk_nets {records} {
    set released {}
    foreach record $records {
        foreach net [lindex $record 0] {
            if {[is_fixed_trunk $net]} {
                set_wire_type $net ROUTED
                dict set released [$net getName] 1
            }
        }
    }
    return [dict size $released]
}

# Signal nets that the round's route left in markers are routed again from
# a new global route: run r21 I left 30 markers (shorts and spacing at
# u_bank1's and u_bank2's edges, on the nets of two slew buffers that round
# 0 built) unchanged from round 1 to round 5, since the later rounds routed
# only the nets whose pins had changed, and the router's own repair of the
# markers, in the same place, failed each time. Called once the incremental
# route is open: each such net loses its wire and is marked for the global
# router by connecting one of its pins again. Clock nets (the trunk under
# its rule and the leaves) and the supplies are left to release_trunk_nets,
# the detailed router and the grid.
proc reroute_marker_nets {records} {
    global trunk_rule
    set nets {}
    foreach record $records {
        foreach net [lindex $record 0] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]
                || [$net getNonDefaultRule] eq $trunk_rule} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    return [dict keys $nets]
}

if {$eco_round == 0} {
    set stage_start $eco_start
} elseif {$eco_phase eq "route"} {
    set stage_start [file rootname $eco_result].round$eco_round.odb
} else {
    set stage_start [file rootname $eco_result].routed$eco_round.odb
}
open_stage $stage_start
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use sky130_fd_sc_hd__probec_*
source [file join [file dirname [info script]] wires.tcl]
set trunk_rule [[block] findNonDefaultRule clock_2cut]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]

if {$eco_round == 0} {
    #------------------------------------------------------------------------------
    # Parasitics of the routed start
    #------------------------------------------------------------------------------
    # The start's parasitics are extracted in a session of their own (ECO_START
    # with .CORNER.spef for .odb), because extraction rewrites the routed wires
    # of the session that runs it, and the router then stops on them (DRT-1010).
    read_corner_parasitics [file rootname $eco_start]
    report_routed_figures eco_start $build_dir/reports/eco_start.timing.rpt
    puts "ECO start antenna_nets [check_antennas]"
    report_step parasitics

    set start_markers [marker_records $::env(ECO_MARKERS)]
    remove_fillers
    set before  [signal_net_pins]
    set masters [cell_masters]
    set markers_left [move_cells_off_trunk $start_markers]
    puts "ECO trunk nets in markers set ROUTED: [release_trunk_nets $markers_left]"

    #------------------------------------------------------------------------------
    # Change
    #------------------------------------------------------------------------------
    source $eco_change
    report_step change

    puts "ECO cells new or resized: [legalise_changed_cells $masters]"
    global_connect
    set rerouted [destroy_changed_wires $before]
    global_route -end_incremental -allow_congestion
    report_trunk_reroute "round 0" $rerouted
    report_step global_route

    save_stage [file rootname $eco_result].round1.odb
    report_step save
    exit
}

#------------------------------------------------------------------------------
# Rounds
#------------------------------------------------------------------------------
# A round has three sessions. The route session routes the last database in
# detail and saves it; a session of its own extracts it (parasitics.tcl);
# the repair session reads those parasitics, checks the antenna rule, the
# slew and capacitance limits and the timing, and either saves the result
# or repairs and saves the database for the next round. Every repair thus
# sees the diodes and routed parasitics of the round before: in run r16's
# first trial, repairs made on estimated parasitics left 24 slew pins
# (diodes added after the repair) and a setup miss 0.14 ns worse than the
# repair had estimated.
# Rounds 1 to last_timing_round repair timing, design rules and antennas.
# The route of the last timing round can break the antenna rule again on the
# nets it routes: in run r17 (the clean run and trial P) one net stayed over
# the limit at a clock gate copy's scan-enable pin. So while a round after
# it still has antenna, slew or capacitance misses, it adds only diodes and
# antenna buffers (buffer_antenna_pins) and mends slew on the routed
# parasitics (upsize_slew_drivers), with no timing repair, and routes again;
# last_round ends the stage whatever it finds. The slew mending is there
# because the route of the last timing round also makes slew misses on the
# nets it routes: in run r22 L round 3's repair left 0 of its 6 slew pins,
# and round 4's route came back with 16. There are two such rounds before
# the last, since one was not always enough: in run r24 A the route after
# the antenna-only round broke the rule again on one net (ratio 820.94 on
# met1), and the stage ended with it.
# The timing rounds are six, since each brings the routed setup closer: in
# run r23 P rounds 1 to 3 routed at -0.258, -0.104 and -0.012 ns, and in run
# r24 A rounds 1 to 5 (after four timing repairs) at -0.635, -0.530, -0.336,
# -0.293 and -0.230 ns.
set last_timing_round 6
set last_round [expr {$last_timing_round + 3}]
set round_prefix [file rootname $eco_result]
set status [open $round_prefix.round.status w]
set access_stop_file $round_prefix.round.access_stops

if {$eco_phase eq "route"} {
    puts "ECO round $eco_round wires taken away at earlier access stops: [clear_access_stop_cells]"
    filler_placement $fill_masters
    puts "ECO round $eco_round decap fillers changed at npc steps: [swap_npc_fillers $npc_filler_swaps]"
    global_connect
    # The router also works on the markers left by the route stage, so it is
    # capped like that stage.
    # A new net whose pins lie in neighbouring global route cells can come
    # out of the incremental global route without guides, and the detailed
    # router then leaves it without a wire (in run r19 D the clock buffer
    # that the change puts beside a far register, eco_clknet_0, whose cells
    # stand one above the other). Such a net gets guides over its pins'
    # cells on li1, met1 and met2.
    puts "ECO round $eco_round nets given guides: [guide_unguided_nets]"
    # The repair session reads this round's markers, so no older report may
    # stand in for it.
    file delete $round_prefix.drc.rpt
    set access_stop [detailed_route_or_access_stop $round_prefix.drc.rpt]
    report_step detailed_route_$eco_round
    if {$access_stop ne ""} {
        # The round's start, without its fillers, is saved with the stopped
        # cell's wires taken away, and the Makefile routes it again in a new
        # session (status reroute, at most five times a round).
        remove_fillers
        save_stage $round_prefix.round$eco_round.odb
        puts $status reroute
        close $status
        report_step save
        exit
    }

    # Every net with two pins or more must have a wire once the round has
    # routed.
    set unrouted {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    puts "ECO round $eco_round nets without wire: [llength $unrouted] [lrange $unrouted 0 9]"
    if {[llength $unrouted]} {
        flow_error "round $eco_round left [llength $unrouted] nets without a wire"
    }
    save_stage $round_prefix.routed$eco_round.odb
    puts $status routed
    close $status
    report_step save
    exit
}

# Repair session
read_corner_parasitics $round_prefix.routed$eco_round
report_routed_figures round$eco_round $build_dir/reports/eco_round$eco_round.timing.rpt
set antenna_report $round_prefix.antenna$eco_round.rpt
file delete $antenna_report
set antenna_nets [check_antennas -report_file $antenna_report]
set slew_pins [sta::max_slew_violation_count]
set cap_pins  [sta::max_capacitance_violation_count]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO round $eco_round antenna_nets $antenna_nets slew_pins $slew_pins capacitance_pins $cap_pins setup_wns_ns $setup_wns hold_wns_ns $hold_wns"
set antenna_only [expr {$eco_round > $last_timing_round}]
if {($antenna_nets == 0 && $slew_pins == 0 && $cap_pins == 0 && $setup_wns >= 0 && $hold_wns >= 0)
    || $eco_round == $last_round
    || ($antenna_only && $antenna_nets == 0 && $slew_pins == 0 && $cap_pins == 0)} {
    # The result is the routed database itself, with its fillers.
    apply_padding
    check_placement -verbose
    save_stage $eco_result
    puts $status done
    close $status
    report_step save
    exit
}

remove_fillers
set before  [signal_net_pins]
set masters [cell_masters]
# Trunk nets in this round's markers are released for the next route.
puts "ECO round $eco_round trunk nets in markers set ROUTED: [release_trunk_nets [marker_records $round_prefix.drc.rpt]]"
upsize_slew_drivers 0.9

# The diode repair legalises its diodes itself, so every routed cell is
# locked while it runs. Diodes on trunk nets stay: a trunk net that gets one
# is routed again in the next route session, under its rule.
if {$antenna_nets > 0} {
    lassign [buffer_antenna_pins $antenna_report] antenna_buffers antenna_lines
    puts "ECO round $eco_round antenna buffers at pins of nets with diodes: $antenna_buffers"
    foreach line $antenna_lines {
        puts "ECO round $eco_round antenna buffer $line"
    }
    if {$antenna_buffers > 0} {
        puts "ECO round $eco_round antenna buffers legalised with the cells changed so far: [legalise_changed_cells $masters]"
        set masters [cell_masters]
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    apply_padding
    set_placement_padding -masters $diode_master -left 1 -right 1
    # One iteration, as the repair asks when it reads detailed routes
    # (GRT-0121 in run r12); the rounds repeat it.
    repair_antennas $diode_master -iterations 1 -ratio_margin 30 -diode_only -allow_congestion
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The padding on diodes is only for the repair's own placement. The
    # route stage's diodes stand without it, so the legalisation and its
    # check take the block's padding alone (run r12 stopped on 3,898 padding
    # misses, 1,013 of them diodes, with the diodes' padding in force).
    set_placement_padding -masters $diode_master -left 0 -right 0
    puts "ECO round $eco_round diode cells legalised: [legalise_changed_cells $masters]"
    set masters [cell_masters]
}

# The output ports' register branches on this round's parasitics
# (eco_ports.tcl)
if {!$antenna_only} {
    foreach line [retune_port_branches] {
        puts "ECO round $eco_round port branch $line"
    }
}

# A round whose routed setup meets leaves the setup paths alone: every
# change is routed again and moves the paths it touches. In run r23 P
# round 4 routed at +0.003 ns, its repair still aimed at the margin (2 cells
# rebuilt, 5 resized, 9 pin swaps, +0.008 ns estimated), and round 5 routed
# at -0.031 ns.
set setup_met [expr {$setup_wns >= 0}]
if {$setup_met} {
    puts "ECO round $eco_round setup meets on the routed parasitics: no setup repair"
}

# Slow complex cells that this round's parasitics put on failing paths are
# rebuilt as in the change (eco_timing.tcl), ahead of the timing repair.
if {!$antenna_only && !$setup_met} {
    set rebuilt_cells [rebuild_slow_cells]
    puts "ECO round $eco_round slow cells rebuilt: [llength $rebuilt_cells] $rebuilt_cells"
}

# Slew, capacitance, setup and hold on the round's extracted parasitics,
# with the test ports released as in the change (eco_timing.tcl). The
# antenna-only round leaves them to the routed slew mending above.
global_connect
open_incremental_route $before
set marker_nets [reroute_marker_nets [marker_records $round_prefix.drc.rpt]]
puts "ECO round $eco_round signal nets in markers routed again: [llength $marker_nets] [lrange $marker_nets 0 9]"
if {$antenna_only} {
    puts "ECO round $eco_round antenna-only repair: no timing repair"
    puts "ECO round $eco_round cells new or resized: [legalise_changed_cells $masters]"
    global_connect
    set rerouted [destroy_changed_wires $before]
    global_route -end_incremental -allow_congestion
    report_trunk_reroute "round $eco_round" $rerouted
    puts "ECO round $eco_round signal nets in markers routed alone: [route_signal_nets_alone $marker_nets]"
    save_stage $round_prefix.round[expr {$eco_round + 1}].odb
    puts $status again
    close $status
    report_step save
    exit
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -cap_margin 10 -slew_margin 10
read_constraints $func_sdc
if {!$setup_met} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 0.08
read_constraints $func_sdc
puts "ECO round $eco_round cells new or resized: [legalise_changed_cells $masters]"
global_connect
set rerouted [destroy_changed_wires $before]
global_route -end_incremental -allow_congestion
report_trunk_reroute "round $eco_round" $rerouted
puts "ECO round $eco_round signal nets in markers routed alone: [route_signal_nets_alone $marker_nets]"
save_stage $round_prefix.round[expr {$eco_round + 1}].odb
puts $status again
close $status
report_step save
