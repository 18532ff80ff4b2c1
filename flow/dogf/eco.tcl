# =============================================================================
# eco.tcl : dogf engineering change on the routed database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# An ECO names its database and its change script; both are given on the
# command line, so that the frozen design's own scripts stay as they are.
# ECO_PARASITICS may name a folder with CORNER.spef files from sign-off.
set eco_start  $::env(ECO_START)
set eco_change $::env(ECO_CHANGE)
set eco_result $::env(ECO_RESULT)

open_stage $eco_start
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use sky130_fd_sc_hd__probec_*

#------------------------------------------------------------------------------
# Parasitics of the routed start
#------------------------------------------------------------------------------
if {[info exists ::env(ECO_PARASITICS)]} {
    dict for {corner settings} $corners {
        read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
    }
} else {
    set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 extraction
    dict for {corner settings} $corners {
        extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.[dict get $settings rc].calibre
        write_spef [file rootname $eco_result].$corner.start.spef
    }
    dict for {corner settings} $corners {
        read_spef -corner $corner [file rootname $eco_result].$corner.start.spef
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

#------------------------------------------------------------------------------
# Snapshot
#------------------------------------------------------------------------------
# Each net's pins, with their cells' masters and places, so that the nets
# whose pins change or move can be found after the change.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $pins]
}

remove_fillers
set before {}
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before [$net getName] [net_pins $net]
    }
}

# Cells that stand before the change are locked, so that legalisation moves
# only new and resized cells.
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getName] [[$inst getMaster] getName]
    }
}

#------------------------------------------------------------------------------
# Change
#------------------------------------------------------------------------------
global_route -start_incremental
source $eco_change

# A resized cell keeps its lock, so it is released to be legalised.
set resized 0
dict for {name master} $locked {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
puts "ECO cells resized: $resized"

apply_padding
detailed_placement
foreach name [dict keys $locked] {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# The router keeps a net's old wire unless it is taken away.
set rerouted 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "ECO nets rerouted: $rerouted"
global_route -end_incremental -allow_congestion

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Antennas are counted, not repaired here. Diodes placed beside locked scan
# flops broke their padding, and moving a routed cell leaves its wires off
# its pins (DRT-1010).
set fill_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_masters
global_connect

# The router also works on the markers left by the route stage, so it is
# capped like that stage.
detailed_route \
    -output_drc           [file rootname $eco_result].drc.rpt \
    -droute_end_iter      10 \
    -verbose 1
set antenna_nets [check_antennas]
puts "ECO antenna_nets $antenna_nets"

apply_padding
check_placement -verbose

save_stage $eco_result
write_def [file rootname $eco_result].def
