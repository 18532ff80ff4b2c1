# =============================================================================
# eco.tcl : dogf engineering change on the routed database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]

# An ECO names its database and its change script; both are given on the
# command line, so that the frozen design's own scripts stay as they are.
set eco_start  $::env(ECO_START)
set eco_change $::env(ECO_CHANGE)
set eco_result $::env(ECO_RESULT)
set eco_clock  [clock seconds]

proc report_step {step} {
    global eco_clock
    set now [clock seconds]
    puts "ECO time $step [expr {$now - $eco_clock}] s"
    set eco_clock $now
}

open_stage $eco_start
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use sky130_fd_sc_hd__probec_*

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
    return [llength $changed]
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
proc detailed_route_again_on_access {drc_report} {
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        set log ""
        set route [list detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1]
        if {![catch {tee -variable log $route} message]} {
            return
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
        puts "ECO route attempt $attempt stopped at pin $inst_name/$pin_name (DRT-1231): wires of $destroyed nets destroyed"
        if {$destroyed == 0} {
            error "detailed route stopped at pin $inst_name/$pin_name, whose cell has no routed net to take away"
        }
    }
    error "detailed route stopped with DRT-1231 five times"
}

#------------------------------------------------------------------------------
# Trunk nets in the start's markers
#------------------------------------------------------------------------------
# The route_clock stage fixes the clock trunk's wires, so the detailed router
# routes the signal nets around them. Where a signal net's pin access meets a
# trunk net's own pin access, the route stage ends with a marker that it
# cannot clear (42 markers, each between a trunk net and a signal net on
# met1, in the route of run r14). The trunk nets that the start's marker
# report names are set ROUTED again, so that the router can mend them too.
source [file join [file dirname [info script]] wires.tcl]
set eco_markers $::env(ECO_MARKERS)
if {![file exists $eco_markers]} {
    flow_error "no marker report $eco_markers for the ECO's start"
}
set trunk_rule [[block] findNonDefaultRule clock_2cut]
set marker_nets {}
set report [open $eco_markers]
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        # Split on blanks, not as a Tcl list, which would drop the escapes
        # of names such as g_lane\[5\].u_lane.level_new\[7\].
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.*)$} $source -> name]} {
                dict set marker_nets $name 1
            }
        }
    }
}
close $report
set released 0
foreach name [dict keys $marker_nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        flow_error "the marker report names net $name, which is not in the database"
    }
    if {[$net getNonDefaultRule] eq $trunk_rule && [wire_type $net] eq "FIXED"} {
        set_wire_type $net ROUTED
        incr released
    }
}
puts "ECO trunk nets in markers set ROUTED: $released"

remove_fillers
set before  [signal_net_pins]
set masters [cell_masters]

#------------------------------------------------------------------------------
# Change
#------------------------------------------------------------------------------
source $eco_change
report_step change

puts "ECO cells new or resized: [legalise_changed_cells $masters]"
global_connect
puts "ECO nets rerouted: [destroy_changed_wires $before]"
global_route -end_incremental -allow_congestion
report_step global_route

#------------------------------------------------------------------------------
# Routing and antennas
#------------------------------------------------------------------------------
# Rerouted long nets can break the antenna rule again, so diode repair and
# routing alternate for up to three rounds. The diodes are padded like the
# scan flops while they are legalised, because the legaliser does not keep
# the padding of the locked cells beside them.
set fill_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set diode_master sky130_fd_sc_hd__diode_2

for {set round 1} {1} {incr round} {
    filler_placement $fill_masters
    global_connect

    # The router also works on the markers left by the route stage, so it
    # is capped like that stage.
    detailed_route_again_on_access [file rootname $eco_result].drc.rpt
    set antenna_nets [check_antennas]
    puts "ECO round $round antenna_nets $antenna_nets"
    report_step detailed_route_$round
    if {$antenna_nets == 0 || $round == 3} {
        break
    }

    # The diode repair legalises its diodes itself, so every routed cell is
    # locked while it runs.
    remove_fillers
    set before  [signal_net_pins]
    set masters [cell_masters]
    set locked  {}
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
    # Diodes on the clock trunk would take its fixed wires away: in run r15's
    # first trial the round's router left the 25 trunk nets that had got a
    # diode without any wire. New diodes on trunk nets are taken out again,
    # and the trunk keeps the diodes of the global route stage.
    set trunk_diodes 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $diode_master || [dict exists $masters [$inst getName]]} {
            continue
        }
        set diode_net [[$inst findITerm DIODE] getNet]
        if {$diode_net ne "NULL" && [$diode_net getNonDefaultRule] eq $trunk_rule} {
            odb::dbInst_destroy $inst
            incr trunk_diodes
        }
    }
    puts "ECO round $round diodes on trunk nets taken out: $trunk_diodes"
    # The padding on diodes is only for the repair's own placement. The
    # route stage's diodes stand without it, so the legalisation and its
    # check take the block's padding alone (run r12 stopped on 3,898
    # padding misses, 1,013 of them diodes, with the diodes' padding in
    # force).
    set_placement_padding -masters $diode_master -left 0 -right 0
    puts "ECO round $round cells new: [legalise_changed_cells $masters]"
    global_connect
    open_incremental_route $before
    puts "ECO round $round nets rerouted: [destroy_changed_wires $before]"
    global_route -end_incremental -allow_congestion
}

apply_padding
check_placement -verbose

save_stage $eco_result
report_step save
