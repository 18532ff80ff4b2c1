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
set gate_group_size  16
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
    set groups [location_groups $sinks $gate_group_size [expr {80 * $dbu}]]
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
# Trees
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
# master for them (CTS-0118). Only the two root nets are listed, so that the
# gated nets, each a gate copy with its group of flops, get no tree of their
# own.
set clock_root_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_split_buffer  sky130_fd_sc_hd__clkbuf_8

apply_padding
clock_tree_synthesis \
    -root_buf     $clock_root_buffer \
    -buf_list     $clock_buffers \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -apply_ndr    none \
    -clk_nets     {core_clk obj_clk}

dict for {master type} $sram_master_types {
    $master setType $type
}

#------------------------------------------------------------------------------
# Trunk from the pin
#------------------------------------------------------------------------------
# The port's driver would otherwise drive the whole trunk to the root, so a
# buffer is placed just inside the pin, and long clock wires are buffered.
set dbu [[block] getDbUnitsPerMicron]
set pin_box [[[block] findBTerm core_clk] getBBox]
insert_buffer -net core_clk -buffer_cell $clock_root_buffer \
    -location [list [expr {[$pin_box xMax] / double($dbu) + 15.0}] \
                    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]] \
    -buffer_name clkbuf_core_clk_pin -net_name core_clk_trunk
repair_clock_nets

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

apply_padding
repair_design -cap_margin 20 -slew_margin 10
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
# Legalisation
#------------------------------------------------------------------------------
apply_padding
detailed_placement
optimize_mirroring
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
foreach layer_name {met1 met2 met3 met4} {
    set layer [$tech findLayer $layer_name]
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

report_stage_timing clock
save_stage $build_dir/clock.odb
