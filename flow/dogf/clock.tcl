# =============================================================================
# clock.tcl : dogf clock trees and post-tree repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/place.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The probe buffer's output pin and supply shapes lie on met3 to met5, so the
# detailed router refuses its net (DRT-0155). It is kept out of every repair,
# and any that placement left becomes the plain buffer of the same size.
set_dont_use sky130_fd_sc_hd__probec_*
set plain_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
foreach inst [[block] getInsts] {
    if {[string match sky130_fd_sc_hd__probec_* [[$inst getMaster] getName]]} {
        $inst swapMaster $plain_buffer
    }
}

#------------------------------------------------------------------------------
# Clock gate copies
#------------------------------------------------------------------------------
# A gate that drives hundreds of flops over a few hundred microns would get a
# subtree of its own, two buffer levels deep below the gate. Each such gate is
# copied instead, so that every copy drives one group of nearby flops
# directly and the copies are leaves of the main tree. Groups are made by
# halving the flops' spread along its longer side.
#
# The group's load sets the slew at its clock pins. Sixteen flops within
# 80 um gave 205 ps at the typical corner (run r08), against signoff's
# 150 ps; eight flops within 50 um load a copy with about 35 fF (126 ps at
# worst on r08's placement).
set gate_group_size  8
set gate_group_reach 50
set gate_master      [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

proc location_groups {items size reach} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($dx, $dy) <= $reach} {
        return [list $items]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
                   [location_groups [lrange $sorted $half end] $size $reach]]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_centre {group} {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

set gate_copies 0
set dbu [[block] getDbUnitsPerMicron]
foreach gate [[block] getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} {
        continue
    }
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        pin_location $iterm
    }]
    set groups [location_groups $sinks $gate_group_size [expr {$gate_group_reach * $dbu}]]
    lassign [group_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    set copy_index 0
    foreach group [lrange $groups 1 end] {
        incr copy_index
        set name "[$gate getName]_copy_$copy_index"
        set copy [odb::dbInst_create [block] $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create [block] "[$gated_net getName]_copy_$copy_index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [group_centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
}
global_connect
puts "CLOCK gate copies: $gate_copies"

#------------------------------------------------------------------------------
# core_clk distribution: trunk, spine and ribs
#------------------------------------------------------------------------------
# The top of the core_clk tree is built here, and the tree builder works only
# below its taps. Every point is computed from the floorplan and the sinks
# found in the database:
#
#   core_clk pin - trunk inverter just inside the pin, driving along the
#   measurement channel to the spine - spine drivers where the trunk meets the
#   spine, each driving the spine north or south past up to driver_fanout rib
#   drivers - rib drivers on the spine at the centre line of each band (a
#   channel, a margin or the spine beside a macro slot), each driving along
#   one side of its band to up to rib_fanout taps - taps, each at the centre
#   of a group of at most tap_group_size sinks within tap_group_reach um, gate
#   copies and registers on separate taps - the tree builder's tree below
#   each tap - the gate copies and registers.
#
# Each long net is driven by a clkinv_16, which charges a long wire about 1.5
# times as fast as a clkbuf_16 (0.67 against 1.03 ns per pF at ss), and the spine and rib drivers have a small
# clkinv_4 ahead of it, so that the net before them sees only 10 fF. Every
# path passes the same stages (six inverters, so the edge is kept), and the
# delay along one driven net changes by a few tens of picoseconds only. What
# the stages leave unequal (net lengths, gated against ungated sinks, the
# tree builder's depth) is taken out by delay cells ahead of the early taps
# (tap balancing, below).
set trunk_buffer      sky130_fd_sc_hd__clkinv_16
set spine_buffer      {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
set rib_buffer        {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
set tap_buffer        sky130_fd_sc_hd__clkinv_4
set trunk_segment_um  1500.0
set trunk_inset_um    10.0
set driver_fanout     12
set rib_fanout        8
set tap_group_size    12
set tap_group_reach   60
set root_at_junction  1

proc is_clock_sink {master} {
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# A buffer's or inverter's signal input and output
proc cell_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
            return $iterm
        }
    }
    return NULL
}

# A driver is one cell or a chain of cells at one point, such as a small
# inverter ahead of a large one. Returns the first cell and the output net.
proc new_clock_buffer {master_names name x y input_net} {
    set first ""
    set stage 0
    foreach master_name $master_names {
        set inst_name [expr {$stage == [llength $master_names] - 1 ? $name : "${name}_pre$stage"}]
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $inst_name]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        if {$input_net ne "NULL"} {
            [cell_pin $inst INPUT] connect $input_net
        }
        set input_net [odb::dbNet_create [block] "${inst_name}_net"]
        $input_net setSigType CLOCK
        [cell_pin $inst OUTPUT] connect $input_net
        if {$first eq ""} {
            set first $inst
        }
        incr stage
    }
    return [list $first $input_net]
}

# Spine and bands from the macros: the spine lies between the two macro
# columns, the slots are the macros' merged heights, and the channels and
# margins are what lies between them.
set core_box  [[block] getCoreArea]
set core_x0   [$core_box xMin]
set core_x1   [$core_box xMax]
set core_y0   [$core_box yMin]
set core_y1   [$core_box yMax]
set spine_x0  $core_x0
set spine_x1  $core_x1
set spans     {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < $core_x0 + $core_x1} {
        set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
        set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
    lappend spans [list [$box yMin] [$box yMax]]
}
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
set slots {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $slots] && $y0 <= [lindex $slots end 1]} {
        lset slots end 1 [expr {max($y1, [lindex $slots end 1])}]
    } else {
        lappend slots [list $y0 $y1]
    }
}
set bands {}
set y $core_y0
foreach slot $slots {
    lassign $slot y0 y1
    if {$y0 > $y} {
        lappend bands [list $y $y0 channel]
    }
    lappend bands [list $y0 $y1 slot]
    set y $y1
}
if {$y < $core_y1} {
    lappend bands [list $y $core_y1 channel]
}
puts [format "CLOCK spine %.1f to %.1f um, %d bands" [um $spine_x0] [um $spine_x1] [llength $bands]]

proc band_index {y} {
    global bands
    set index 0
    foreach band $bands {
        if {$y < [lindex $band 1]} {
            return $index
        }
        incr index
    }
    return [expr {[llength $bands] - 1}]
}

# The tree's sinks are the loads of the core_clk port net: gate copies,
# registers, latches and the SRAM clock pins. A pin outside the spine in a
# slot's band lies on a macro edge and is reached from the nearer channel.
set halo      [expr {round($macro_halo * $dbu)}]
set port_net  [[[block] findBTerm core_clk] getNet]
set parts     {}
set sink_count 0
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [pin_location $iterm] iterm x y
    set index [band_index $y]
    lassign [lindex $bands $index] band_y0 band_y1 kind
    if {$kind eq "slot" && ($x < $spine_x0 - $halo || $x > $spine_x1 + $halo)} {
        if {($y - $band_y0 < $band_y1 - $y && $index > 0) || $index == [llength $bands] - 1} {
            incr index -1
        } else {
            incr index
        }
    }
    set kind [expr {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] ? "gate" : "direct"}]
    dict lappend parts [list $index [expr {$x < $spine_x ? "west" : "east"}] $kind] [list $iterm $x $y]
    incr sink_count
}

# Taps: groups of nearby sinks within each side of each band, each behind a
# tap buffer at the group's centre. The tap nets are the tree builder's.
set tap_nets {}
set ribs     {}
set tap_index 0
set rib_index 0
foreach key [lsort -index 0 -integer [dict keys $parts]] {
    lassign $key index side kind
    set taps {}
    foreach group [location_groups [dict get $parts $key] $tap_group_size [expr {$tap_group_reach * $dbu}]] {
        lassign [group_centre $group] x y
        lassign [new_clock_buffer $tap_buffer clkbuf_tap_$tap_index $x $y NULL] inst net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend tap_nets [$net getName]
        lappend taps [list $inst [expr {abs($x - $spine_x)}]]
        incr tap_index
    }
    # Ribs: the taps of one side of a band, nearest the spine first, in sets
    # of at most rib_fanout, each set driven from the spine at the band's
    # centre line.
    lassign [lindex $bands $index] band_y0 band_y1
    set rib_y [expr {($band_y0 + $band_y1) / 2}]
    set taps [lsort -integer -index 1 $taps]
    for {set first 0} {$first < [llength $taps]} {incr first $rib_fanout} {
        lappend ribs [list $rib_y [lmap tap [lrange $taps $first [expr {$first + $rib_fanout - 1}]] {lindex $tap 0}]]
    }
}

# Trunk: from just inside the pin along the measurement channel to the spine,
# then along the spine to the root height, with a trunk driver at the start
# of every segment of at most trunk_segment_um (one for this floorplan).
set pin_box  [[[block] findBTerm core_clk] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [lindex $bands [band_index $pin_y]] channel_y0 channel_y1
set inset    [expr {round($trunk_inset_um * $dbu)}]
set trunk_y  [expr {min(max($pin_y, $channel_y0 + $inset), $channel_y1 - $inset)}]
set start_x  [expr {$pin_x < $spine_x ? max($pin_x, $core_x0) + $inset : min($pin_x, $core_x1) - $inset}]

# The spine drivers stand where the trunk meets the spine (root_at_junction),
# so that the far south bands, the latest, take no detour. Otherwise the root
# height halves the span of the rib lines.
set rib_ys [lmap rib $ribs {lindex $rib 0}]
set root_y [expr {([tcl::mathfunc::min {*}$rib_ys] + [tcl::mathfunc::max {*}$rib_ys]) / 2}]
if {$root_at_junction} {
    set root_y $trunk_y
}
set run_x    [expr {abs($spine_x - $start_x)}]
set run_y    [expr {abs($root_y - $trunk_y)}]
set trunk_length [expr {$run_x + $run_y}]
set trunk_count  [expr {max(1, int(ceil(double($trunk_length) / ($trunk_segment_um * $dbu))))}]

# An odd number of inverters from the pin to the taps would clock every
# register on the falling edge.
proc inversions {masters} {
    set count 0
    foreach master $masters {
        if {[sta::liberty_cell_property [sta::find_liberty_cell $master] is_inverter]} {
            incr count
        }
    }
    return $count
}
if {($trunk_count * [inversions $trunk_buffer] + [inversions $spine_buffer] +
     [inversions $rib_buffer] + [inversions $tap_buffer]) % 2} {
    flow_error "the core_clk distribution would invert the clock"
}
set net $port_net
for {set k 0} {$k < $trunk_count} {incr k} {
    set s [expr {double($k) * $trunk_length / $trunk_count}]
    if {$s <= $run_x} {
        set x [expr {$start_x + ($spine_x > $start_x ? $s : -$s)}]
        set y $trunk_y
    } else {
        set x $spine_x
        set y [expr {$trunk_y + ($root_y > $trunk_y ? 1 : -1) * ($s - $run_x)}]
    }
    lassign [new_clock_buffer $trunk_buffer clkbuf_trunk_$k $x $y $net] inst net
}
set trunk_net $net

# Spine drivers at the root, and the rib drivers on the spine, each driving
# its set of taps.
set spine_index 0
foreach half {north south} {
    set half_ribs [lmap rib $ribs {
        if {($half eq "north") != ([lindex $rib 0] >= $root_y)} continue
        set rib
    }]
    for {set first 0} {$first < [llength $half_ribs]} {incr first $driver_fanout} {
        lassign [new_clock_buffer $spine_buffer clkbuf_spine_$spine_index $spine_x $root_y $trunk_net] spine_inst spine_net
        incr spine_index
        foreach rib [lrange $half_ribs $first [expr {$first + $driver_fanout - 1}]] {
            lassign $rib rib_y rib_taps
            lassign [new_clock_buffer $rib_buffer clkbuf_rib_$rib_index $spine_x $rib_y $spine_net] rib_inst rib_net
            incr rib_index
            foreach tap $rib_taps {
                [cell_pin $tap INPUT] connect $rib_net
            }
        }
    }
}
puts [format "CLOCK core_clk distribution: %d sinks, trunk %.0f um with %d buffers, root at y %.1f um, %d spine drivers, %d ribs, %d taps" \
    $sink_count [um $trunk_length] $trunk_count [um $root_y] $spine_index $rib_index $tap_index]

#------------------------------------------------------------------------------
# Trees below the taps
#------------------------------------------------------------------------------
# The tree builder gives block masters a macro tree of their own, which clocks
# the SRAMs ahead of the flops. The SRAM masters are declared core cells while
# the trees are built, so that their clock pins join the register tree, and
# are declared blocks again straight after.
set sram_master_types {}
foreach inst [macro_instances] {
    dict set sram_master_types [$inst getMaster] [[$inst getMaster] getType]
}
dict for {master type} $sram_master_types {
    $master setType CORE
}

# The tree's own non-default rule is left off, because timing repair on a
# tree that carries one stops with ODB-0445. The clock rule is applied below.
# The dummy loads are left out because the tree builder finds no physical
# master for them (CTS-0118). Only the tap nets and obj_clk are listed: the
# distribution above the taps is kept as built, and the gated nets, each a
# gate copy with its group of flops, get no tree of their own. Leaf groups
# of at most 12 sinks keep the fanout under the SDC's 16.
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_split_buffer  sky130_fd_sc_hd__clkbuf_8

apply_padding
# Each tap's sinks before the tree builder runs, so that a sink it drops can
# be found afterwards.
set tap_sinks {}
foreach tap_net_name $tap_nets {
    dict set tap_sinks $tap_net_name [lmap iterm [[[block] findNet $tap_net_name] getITerms] {
        if {![$iterm isInputSignal]} continue
        list [$iterm getInst] [[$iterm getMTerm] getName]
    }]
}

# Gate copies and registers stand on separate taps, so each tap gets one
# tree. The tree builder treats the gate copies as macros with an insertion
# delay of their own; they are clustered like the registers, at most 12
# within 60 um. obj_clk gets the tree builder's own tree in the same call.
clock_tree_synthesis \
    -root_buf     sky130_fd_sc_hd__clkbuf_8 \
    -buf_list     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 12 \
    -macro_clustering_max_diameter 60 \
    -dont_use_dummy_load \
    -apply_ndr    none \
    -clk_nets     [concat obj_clk $tap_nets]

dict for {master type} $sram_master_types {
    $master setType $type
}

# The tree builder can drop a sink: in runs r09, r10 and the release run, a
# tap with 12 sinks got a tree with 11, and one gate copy's clock pin was
# left unconnected (its three flops unclocked; found by the sign-off's
# structure, equivalence and gate-level simulation checks). A dropped sink
# is connected to the net of its tap's tree whose driver stands nearest to
# it, and the stage stops if any clock sink is left unconnected.
proc tree_nets_below {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]] ||
                [string match *dlclkp* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                lappend pending [$output getNet]
            }
        }
    }
    return $nets
}

set reconnected 0
dict for {tap_net_name sinks} $tap_sinks {
    foreach sink $sinks {
        lassign $sink inst pin
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set best NULL
        set best_distance 0
        foreach net [tree_nets_below [[block] findNet $tap_net_name]] {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [[$other getInst] getLocation] dx dy
                    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                    if {$best eq "NULL" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
        }
        $iterm connect $best
        puts "CLOCK sink dropped by the tree builder: [$inst getName]/$pin, connected to [$best getName]"
        incr reconnected
    }
}
puts "CLOCK sinks dropped by the tree builder and connected again: $reconnected"

# obj_clk's leaf buffers drive a few flops each over the object port's whole
# width, which left their clock pins at 167 ps at the typical corner. They
# are made clkbuf_16.
set strong_leaf [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach inst [[block] getInsts] {
    if {[string match clkbuf_*obj_clk* [$inst getName]] &&
        [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
        $inst swapMaster $strong_leaf
    }
}

# The tree builder starts each tap's tree with a root buffer at the centre of
# the tap's sinks, which is where the tap itself stands. That root is taken
# out, and the buffers it drove hang on the tap directly.
set roots_removed 0
foreach tap_net_name $tap_nets {
    set tap_net [[block] findNet $tap_net_name]
    set loads [lmap iterm [$tap_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} {
        continue
    }
    set root_net [[cell_pin $root OUTPUT] getNet]
    foreach iterm [$root_net getITerms] {
        if {[$iterm getInst] ne $root} {
            $iterm disconnect
            $iterm connect $tap_net
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr roots_removed
}
puts "CLOCK tap roots removed: $roots_removed"

#------------------------------------------------------------------------------
# Leaf nets
#------------------------------------------------------------------------------
# A clock net that feeds sinks (register, latch, clock gate and SRAM clock
# pins) and buffers together would be routed as a leaf net on the signal
# layers, so its sinks are moved behind a buffer of their own.
proc is_clock_sink {master} {
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc clock_nets {} {
    set found {}
    set pending [list [[block] findNet core_clk] [[block] findNet obj_clk]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] ||
                ([is_clock_sink [$inst getMaster]] && ![string match *dlclkp* [[$inst getMaster] getName]])} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

proc get_db_iterm {name} {
    set slash [string last / $name]
    return [[[block] findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set split_nets 0
foreach net [clock_nets] {
    set sink_pins {}
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_clock_sink [[$iterm getInst] getMaster]]} {
            lappend sink_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        } else {
            incr others
        }
    }
    if {[llength $sink_pins] && $others} {
        set items [lmap pin $sink_pins {pin_location [get_db_iterm $pin]}]
        foreach group [location_groups $items 8 [expr {60 * $dbu}]] {
            lassign [group_centre $group] x y
            insert_buffer -net [$net getName] -load_pins [lmap item $group {iterm_name [lindex $item 0]}] \
                -buffer_cell $leaf_split_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_split_$split_nets -net_name clknet_split_$split_nets
            incr split_nets
        }
    }
}
puts "CLOCK mixed nets split: $split_nets"

#------------------------------------------------------------------------------
# Over-balanced branches
#------------------------------------------------------------------------------
# The tree builder pads some gated branches with delay buffers until they
# arrive after the rest of the tree. Such a delay buffer is taken out while
# every sink below it still arrives no earlier than the tree's earliest sink.
proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            } elseif {[set output [$inst getFirstOutput]] ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $sinks
}

proc late_arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# The arrivals are the propagated tree's, so the SDC is read with the tree flag.
set ::clock_tree_built 1
read_constraints $func_sdc
set all_sinks [sinks_below [[block] findNet core_clk]]
set removed_delay_buffers {}
while {1} {
    estimate_parasitics -placement
    set arrivals {}
    foreach sink $all_sinks {
        dict set arrivals $sink [late_arrival $sink]
    }
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set best ""
    set best_arrival 0.0
    foreach inst [[block] getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set below [sinks_below [[$inst findITerm X] getNet]]
        if {![llength $below] || ![dict exists $arrivals [lindex $below 0]]} {
            continue
        }
        set first [tcl::mathfunc::min {*}[lmap sink $below {dict get $arrivals $sink}]]
        set delay [expr {[late_arrival [$inst getName]/X] - [late_arrival [$inst getName]/A]}]
        if {$first - $delay >= $earliest && $first > $best_arrival} {
            set best $inst
            set best_arrival $first
        }
    }
    if {$best eq ""} {
        break
    }
    set input_net [[$best findITerm A] getNet]
    set output_net [[$best findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $best} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    lappend removed_delay_buffers [$best getName]
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output_net
}
puts "CLOCK delay buffers removed: [llength $removed_delay_buffers] ($removed_delay_buffers)"

#------------------------------------------------------------------------------
# Tap balancing
#------------------------------------------------------------------------------
# The tree's cells are legalised first, so that the arrivals are measured
# where the cells will stand. The delay cells are placed on their taps and
# move a few microns at the final legalisation.
apply_padding
detailed_placement
# Taps near the spine, taps of ungated registers and SRAM pins, and taps whose
# tree the builder made one level shallower arrive early. Each tap whose
# latest sink is more than the tolerance ahead of the latest sink of the
# whole tree gets a delay cell ahead of it, the longest whose estimate fits
# the difference, and the arrivals are measured again. A cell that takes its
# tap more than the overshoot past the target is taken out again, and that
# tap then gets only shorter cells.
set pad_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.37
    sky130_fd_sc_hd__clkbuf_2        0.18
}
set pad_tolerance 0.10
set pad_overshoot 0.03
set pad_rounds    6
set pads          0
set tap_pads      {}
set pad_limits    {}
for {set round 0} {$round < $pad_rounds} {incr round} {
    estimate_parasitics -placement
    set tap_arrivals {}
    foreach tap_net_name $tap_nets {
        set below [sinks_below [[block] findNet $tap_net_name]]
        if {[llength $below]} {
            dict set tap_arrivals $tap_net_name [tcl::mathfunc::max {*}[lmap sink $below {late_arrival $sink}]]
        }
    }
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[dict values $tap_arrivals]]
    }
    set added 0
    set removed 0
    dict for {tap_net_name arrival} $tap_arrivals {
        set tap_net [[block] findNet $tap_net_name]
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tap [$iterm getInst]
            }
        }
        set tap_input [cell_pin $tap INPUT]
        if {$arrival > $target + $pad_overshoot && [dict exists $tap_pads $tap_net_name] &&
            [llength [dict get $tap_pads $tap_net_name]]} {
            lassign [lindex [dict get $tap_pads $tap_net_name] end] pad_name delay
            dict set tap_pads $tap_net_name [lrange [dict get $tap_pads $tap_net_name] 0 end-1]
            dict set pad_limits $tap_net_name [expr {$delay - 0.01}]
            set pad [[block] findInst $pad_name]
            set pad_net [[cell_pin $pad OUTPUT] getNet]
            set feed_net [[cell_pin $pad INPUT] getNet]
            foreach iterm [$pad_net getITerms] {
                if {[$iterm getInst] ne $pad} {
                    $iterm disconnect
                    $iterm connect $feed_net
                }
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            incr removed
            continue
        }
        set deficit [expr {$target - $arrival}]
        set limit [expr {[dict exists $pad_limits $tap_net_name] ? [dict get $pad_limits $tap_net_name] : 1e9}]
        set cell ""
        foreach {pad_cell delay} $pad_cells {
            if {$deficit >= $pad_tolerance && $delay <= min($deficit + $pad_overshoot, $limit)} {
                set cell $pad_cell
                break
            }
        }
        if {$cell eq "" || $round == $pad_rounds - 1} {
            continue
        }
        set feed_net [$tap_input getNet]
        lassign [$tap getLocation] x y
        set pad_name clkbuf_pad_$pads
        new_clock_buffer $cell $pad_name $x $y $feed_net
        $tap_input disconnect
        $tap_input connect [[block] findNet ${pad_name}_net]
        dict lappend tap_pads $tap_net_name [list $pad_name $delay]
        incr pads
        incr added
    }
    puts [format "CLOCK balancing round %d: latest sink %.3f ns against %.3f ns, %d delay cells added, %d taken out" \
        $round [tcl::mathfunc::max {*}[dict values $tap_arrivals]] $target $added $removed]
    if {!$added && !$removed} {
        break
    }
}

# Port budgets follow the finished tree, so the SDC is read again before any
# timing repair.
read_constraints $func_sdc
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Tree report
#------------------------------------------------------------------------------
utl::redirectStringBegin
report_clock_latency -scenes slow -digits 3
report_clock_skew -setup -scenes slow -digits 3
report_clock_latency -scenes fast -digits 3
set tree_report [utl::redirectStringEnd]
puts $tree_report
file mkdir $build_dir/reports
set out [open $build_dir/reports/clock.tree.rpt w]
puts $out $tree_report
close $out


#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------
set setup_margin 0.05
set hold_margin  0.05

# Case analysis holds scan_en and scan_mode constant, and the resizer leaves
# constant nets alone, so the scan enable net, which now reaches every gate
# copy's SCE pin, would keep its placement buffering. Both test ports are
# released for the electrical repair, as in the place stage, and the SDC is
# read again afterwards.
apply_padding
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 10
read_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Case analysis holds the scan enable low, which would leave the shift paths
# without hold repair. Both test ports are released for the hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_constraints $func_sdc
global_connect

#------------------------------------------------------------------------------
# Antenna diodes on the trunk
#------------------------------------------------------------------------------
# With the trunk routed alone (route_clock stage of run r18 B), 19 rib nets
# broke the met3 side-area rule at small inputs: balancing delay cells and
# clkbuf_2 pads (0.213 um2 of gate) and clkinv_4 taps (1.152 um2), each
# reached by a met3 piece that joins the rib's driver only through met4. The
# diodes that the later repairs added for them stood where the legaliser
# found room, and their links ran on met1 and met2 up to tens of microns
# from either pin (runs/r18_antenna_round.rst section 3). So each small input
# on a long trunk net gets a diode here, abutted to its cell on the side of
# the pin: the legaliser keeps two sites free on both sides of those cells,
# and the diode takes the two on the pin's side once the cells are mirrored.
set diode_master_name sky130_fd_sc_hd__diode_2
set diode_gate_limit  2.0
set diode_span_limit  40.0

# Gate area of an input pin from the cell LEF (ANTENNAGATEAREA)
set gate_areas {}
proc gate_area {master_name pin_name} {
    global gate_areas cell_lefs
    if {![dict exists $gate_areas $master_name/$pin_name]} {
        if {![info exists ::cell_lef_text]} {
            set in [open [lindex $cell_lefs 0]]
            set ::cell_lef_text [read $in]
            close $in
        }
        if {![regexp "\nMACRO $master_name\n(.*?)\nEND $master_name\n" $::cell_lef_text -> body] ||
            ![regexp "\n\\s*PIN $pin_name\n(.*?)\n\\s*END $pin_name\n" $body -> pin_body] ||
            ![regexp {ANTENNAGATEAREA\s+([0-9.]+)} $pin_body -> area]} {
            flow_error "no ANTENNAGATEAREA for $master_name/$pin_name in [lindex $cell_lefs 0]"
        }
        dict set gate_areas $master_name/$pin_name $area
    }
    return [dict get $gate_areas $master_name/$pin_name]
}

# Half perimeter of a net's pins, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Inputs of buffers, inverters and gates on trunk nets (clock nets that feed
# anything but sinks) longer than the span limit, with less gate area than
# the limit
proc trunk_diode_targets {} {
    global diode_gate_limit diode_span_limit
    set targets {}
    foreach net [clock_nets] {
        set loads {}
        set trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![is_clock_sink $master]} {
                set trunk 1
                lappend loads $iterm
            }
        }
        if {!$trunk || [net_span $net] <= $diode_span_limit} {
            continue
        }
        foreach iterm $loads {
            if {[gate_area [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] < $diode_gate_limit} {
                lappend targets $iterm
            }
        }
    }
    return $targets
}

# Placed cells by row, as {x0 x1} intervals with the block's padding on
# padded masters, and the rows' own extents
proc occupied_by_row {} {
    global padded_masters
    set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
    set padded {}
    foreach master_name [masters_matching $padded_masters] {
        dict set padded $master_name 1
    }
    set occupied {}
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site_width : 0}]
        if {[[$inst getMaster] isBlock]} {
            # A macro covers every row it spans.
            foreach row [[block] getRows] {
                set row_box [$row getBBox]
                if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
                    dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
                }
            }
            continue
        }
        dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
    return $occupied
}

proc slot_is_free {occupied y x0 x1} {
    if {![dict exists $occupied $y]} {
        return 1
    }
    foreach span [dict get $occupied $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 0
        }
    }
    return 1
}

proc slot_in_row {y x0 x1} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return 1
        }
    }
    return 0
}

proc slot_in_blockage {y x0 x1 y1} {
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y} {
            return 1
        }
    }
    return 0
}

# A diode for each target, abutted on its pin's side, or on the other side
# where that is taken. Returns the number of targets left without one.
proc place_trunk_diodes {targets} {
    global diode_master_name
    set master   [[ord::get_db] findMaster $diode_master_name]
    set width    [$master getWidth]
    set height   [$master getHeight]
    set occupied [occupied_by_row]
    set placed   0
    set missed   {}
    foreach iterm $targets {
        set inst [$iterm getInst]
        set box  [$inst getBBox]
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set left  [list [expr {[$box xMin] - $width}] [$box xMin]]
        set right [list [$box xMax] [expr {[$box xMax] + $width}]]
        if {2 * $pin_x < [$box xMin] + [$box xMax]} {
            set sides [list $left $right]
        } else {
            set sides [list $right $left]
        }
        set y [$box yMin]
        set done 0
        foreach side $sides {
            lassign $side x0 x1
            if {[slot_is_free $occupied $y $x0 $x1] && [slot_in_row $y $x0 $x1] &&
                ![slot_in_blockage $y $x0 $x1 [expr {$y + $height}]]} {
                set diode [odb::dbInst_create [block] $master "clock_diode_$placed"]
                $diode setOrient [$inst getOrient]
                $diode setLocation $x0 $y
                $diode setPlacementStatus PLACED
                [$diode findITerm DIODE] connect [$iterm getNet]
                dict lappend occupied $y [list $x0 $x1]
                incr placed
                set done 1
                break
            }
        }
        if {!$done} {
            lappend missed [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    puts "CLOCK trunk diodes placed: $placed, inputs left without one: [llength $missed] [lrange $missed 0 9]"
    return [llength $missed]
}

#------------------------------------------------------------------------------
# Legalisation
#------------------------------------------------------------------------------
apply_padding
set diode_targets [trunk_diode_targets]
set diode_cells [get_cells [lsort -unique [lmap iterm $diode_targets {[$iterm getInst] getName}]]]
puts "CLOCK trunk inputs for diodes: [llength $diode_targets] on [llength $diode_cells] cells"
set_placement_padding -instances $diode_cells -left 2 -right 2
detailed_placement
optimize_mirroring
set_placement_padding -instances $diode_cells -left 0 -right 0
place_trunk_diodes $diode_targets
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Clock routing rule
#------------------------------------------------------------------------------
# Two-cut vias for the clock rule, built from the technology LEF's generate
# rules: two cuts at the rule's pitch along x, each metal enclosing the pair by
# the rule's own enclosures.
proc read_via_generate {lef_file rule_name} {
    set in [open $lef_file]
    set text [read $in]
    close $in
    if {![regexp "VIARULE $rule_name GENERATE(.*?)END $rule_name" $text -> body]} {
        flow_error "no VIARULE $rule_name GENERATE in $lef_file"
    }
    set metals {}
    foreach line [split $body "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set current $layer
        } elseif {[regexp {^\s*ENCLOSURE\s+(\S+)\s+(\S+)} $line -> x y]} {
            lappend metals [list $current $x $y]
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> low high]} {
            set cut [list $current [expr {$high - $low}]]
        } elseif {[regexp {^\s*SPACING\s+(\S+)\s+BY} $line -> pitch]} {
            lappend cut $pitch
        }
    }
    return [list $cut $metals]
}

set tech        [[ord::get_db] getTech]
set clock_rule  [odb::dbTechNonDefaultRule_create [block] clock_2cut]
# The rule names every routing layer, li1 and met5 too: the detailed router
# looks up the rule's layer for each path of a net under the rule, pin access
# on li1 included, and without one it crashed writing a routed net back
# (signal 11 in dbWireEncoder::newPath, in the ECO stage).
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set layer_rule [odb::dbTechLayerRule_create $clock_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
}

foreach generate {M1M2_PR M2M3_PR M3M4_PR} {
    lassign [read_via_generate $tech_lef $generate] cut metals
    lassign $cut cut_layer cut_size cut_pitch
    set via [odb::dbTechVia_create $tech [string map {_PR _2CUT} $generate]]
    set half_size  [expr {round($cut_size * $dbu / 2.0)}]
    set half_pitch [expr {round($cut_pitch * $dbu / 2.0)}]
    foreach center [list -$half_pitch $half_pitch] {
        odb::dbBox_create $via [$tech findLayer $cut_layer] \
            [expr {$center - $half_size}] -$half_size [expr {$center + $half_size}] $half_size
    }
    foreach metal $metals {
        lassign $metal metal_layer enclosure_x enclosure_y
        set reach_x [expr {$half_pitch + $half_size + round($enclosure_x * $dbu)}]
        set reach_y [expr {$half_size + round($enclosure_y * $dbu)}]
        odb::dbBox_create $via [$tech findLayer $metal_layer] -$reach_x -$reach_y $reach_x $reach_y
    }
    $clock_rule addUseVia $via
}

# Trunk nets are the clock nets that feed anything but sinks.
set trunk_nets 0
foreach net [clock_nets] {
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_clock_sink [[$iterm getInst] getMaster]]} {
            set leaf 0
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $clock_rule
        incr trunk_nets
    }
}
puts "CLOCK trunk nets under clock_2cut: $trunk_nets"

# Every clock pin of a register, latch, clock gate and SRAM is connected.
set unconnected {}
set clock_pins 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr clock_pins
            if {[$iterm getNet] eq "NULL"} {
                lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
if {[llength $unconnected]} {
    flow_error "[llength $unconnected] clock pins unconnected: [join [lrange $unconnected 0 4] {, }]"
}
if {$clock_pins == 0} {
    flow_error "no clock pin found to check"
}
puts "CLOCK clock pins checked: $clock_pins, unconnected: 0"

report_stage_timing clock
save_stage $build_dir/clock.odb
