# =============================================================================
# route_clock.tcl : dogf clock trunk routed ahead of the signal nets
# =============================================================================
# The clock nets above the leaf gates (trunk, spine, ribs and taps, under the
# clock_2cut rule) must run on met3 and met4. In run r09 they had 20.7 mm of
# wire on met1 and met2, which grew the tree's insertion from 2.93 ns to
# 3.72 ns. The cause was the global route guides: the global router gave
# trunk nets long met2 guides in spite of its clock layer range, and the
# detailed router followed them even with the trunk routed alone (run r10).
# Here the trunk nets are routed alone, globally with the layer range
# narrowed to met3-met4 and then in detail. Every other signal net is held
# apart from its cell pins and its global route guides, which are kept aside
# and restored after the route (hold_nets_apart, held_nets.tcl). The trunk wires
# are then marked FIXED, so that the detailed route stage routes the other
# nets around them.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] held_nets.tcl]

open_stage $build_dir/global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

set tech [[ord::get_db] getTech]
set rule [[block] findNonDefaultRule clock_2cut]
if {$rule eq "NULL"} {
    flow_error "no clock_2cut rule in the database"
}
set trunk {}
set keep  {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getNonDefaultRule] eq $rule} {
        lappend trunk $net
        dict set keep [$net getName] 1
    }
}

# Cell pins and guides of the other nets are held apart (held_nets.tcl).
set held [hold_nets_apart $keep]
puts "ROUTE clock trunk nets [llength $trunk], other nets held with cell pins [dict size [lindex $held 0]]"
puts "ROUTE guides kept aside [lindex $held 3]"

# The global route stage left trunk nets with guides on met2 (up to 600 um
# in run r10), outside the clock layers. The trunk nets are routed globally
# again here, alone, on the clock layers.
foreach net $trunk {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
foreach {layer adjustment} {met1 0.30 met2 0.20 met3 0.10 met4 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The global router put some trunk nets on met2 in spite of the clock layer
# range (met2 demand of 952 in run r10), so the signal range is narrowed to
# the clock layers for this route, which holds only trunk nets.
set_routing_layers -signal $clock_layers -clock $clock_layers
pin_access
global_route -allow_congestion -verbose
set_routing_layers -signal $signal_layers -clock $clock_layers
set gcell_x    [[[block] getGCellGrid] getGridX]
set gcell_span [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set low_guides 0
foreach net $trunk {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getRoutingLevel] < [[$tech findLayer met3] getRoutingLevel]
            && max([$box dx], [$box dy]) > $gcell_span} {
            incr low_guides
        }
    }
}
puts "ROUTE clock trunk guides below met3 longer than a gcell: $low_guides"
if {[llength $trunk] == 0} {
    flow_error "no clock trunk net to route"
}

# Ten iterations: in run r10 the markers fell from 3,953 to 68 by then, and
# the next ones took minutes each and left 67.
detailed_route \
    -output_drc      $build_dir/reports/route_clock_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1

# Only the trunk nets have pins and wires yet, so this counts the trunk's
# own antenna violations, which the route stage and the ECO then repair with
# diodes.
set trunk_antennas [check_antennas -report_file $build_dir/reports/antenna_route_clock.rpt]
puts "ROUTE clock trunk antenna_nets $trunk_antennas"

lassign [restore_held_nets $held] connected restored
puts "ROUTE cell pins connected again $connected"
puts "ROUTE guides restored $restored"

foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        flow_error "clock trunk net [$net getName] has no wire"
    }
}

# A trunk net that the router left in a marker stays ROUTED, so that the
# detailed route stage can still repair it; every other trunk net is fixed.
set in_marker {}
set report [open $build_dir/reports/route_clock_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} {
                dict set in_marker $name 1
            }
        }
    }
}
close $report

set fixed 0
set left  0
foreach net $trunk {
    if {[dict exists $in_marker [$net getName]]} {
        incr left
        continue
    }
    set_wire_type $net FIXED
    if {[wire_type $net] ne "FIXED"} {
        flow_error "clock trunk net [$net getName] not fixed"
    }
    incr fixed
}
puts "ROUTE clock trunk nets fixed $fixed, left routed in markers $left"

save_stage $build_dir/route_clock.odb
