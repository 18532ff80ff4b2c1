# =============================================================================
# global_route.tcl : dogf global routing, repair, antennas and decap
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $build_dir/clock.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use sky130_fd_sc_hd__probec_*
file mkdir $build_dir/reports
set dbu [[block] getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# The diode's antenna model
#------------------------------------------------------------------------------
# The kit's cell LEF gives sky130_fd_sc_hd__diode_2's DIODE pin an
# ANTENNAGATEAREA of 0.4347 um2 beside its ANTENNADIFFAREA of 0.4347 um2, but
# the cell's layout has no gate: poly over diffusion joined to the pin
# measures 0 um2 in the kit's GDS, and every other input pin of the library
# measures its LEF gate area (KLayout, poly and diffusion of each cell joined
# from the pin's li1 shape through licon). With the LEF's value the antenna
# check and the diode repair count each diode as gate area too, so a diode
# seems to lower a net's ratio as much as it raises the limit, and nets the
# check passes break the rule in the stream (scripts/check_antenna_gds.py).
# The pin's antenna model is therefore made anew, without a gate area,
# before any antenna check or repair; the database keeps it from here on,
# and the diffusion area, which the mterm holds apart from the model, stays.
set diode_mterm [[[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] findMTerm DIODE]
if {$diode_mterm eq "NULL"} {
    flow_error "no DIODE pin on sky130_fd_sc_hd__diode_2"
}
$diode_mterm createDefaultAntennaModel
puts "ANTENNA diode model: sky130_fd_sc_hd__diode_2/DIODE counts diffusion only"

# The shared stage report estimates placement parasitics first, so routing
# reports through this one, which keeps the parasitics in force.
proc report_routed_timing {stage} {
    global build_dir
    set report $build_dir/reports/$stage.timing.rpt
    file delete $report
    report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $report
    report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "TIMING %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

#------------------------------------------------------------------------------
# Trunk diodes held at their cells
#------------------------------------------------------------------------------
# The clock stage abuts a diode to each small input on the trunk's long nets
# (clock.tcl). In run r19 D this stage's legalisations moved 39 of the 896
# diodes away from their cells, and one of them, at clkbuf_rib_113's pad,
# left that rib net with a met3 antenna break after route_clock, which the
# ECO then repaired with a diode of its own and a whole new route of the
# rib net below met3 (runs/r19_trunk_diodes.rst). So each diode that abuts
# the input it guards, and that input's cell, are held FIRM from the timing
# repair's legalisation to the antenna repair's, since the antenna repair
# legalises its own diodes too (30 of the pairs came apart there in a trial
# that held them for each detailed_placement alone), and placed again after.
proc trunk_diode_pairs {} {
    set pairs {}
    set diodes 0
    foreach inst [[block] getInsts] {
        if {![string match clock_diode_* [$inst getName]]} {
            continue
        }
        incr diodes
        set net [[$inst findITerm DIODE] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {$cell eq $inst || ![$iterm isInputSignal]} {
                continue
            }
            set cell_box [$cell getBBox]
            if {[$cell_box yMin] == [$box yMin] &&
                ([$cell_box xMax] == [$box xMin] || [$cell_box xMin] == [$box xMax])} {
                lappend pairs [list $inst $cell]
                break
            }
        }
    }
    return [list $diodes $pairs]
}

proc hold_trunk_diodes {status} {
    lassign [trunk_diode_pairs] diodes pairs
    foreach pair $pairs {
        foreach inst $pair {
            $inst setPlacementStatus $status
        }
    }
    puts "ROUTE trunk diodes abutting their cells: [llength $pairs] of $diodes, set $status"
}

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------
# The layer adjustments are the block's (setup.tcl).
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/congestion.rpt

# Overflow is judged from the router's markers. A tile on a macro is mostly
# under the macro's obstruction, and its overflow is the access to a pin on
# the macro's edge, which the detailed router reaches from outside. Overflow
# anywhere else stops the stage.
set macro_boxes {}
foreach inst [macro_instances] {
    lappend macro_boxes [$inst getBBox]
}
set pin_tiles 0
set congested {}
set category [[block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    foreach direction [$category getMarkerCategories] {
        foreach marker [$direction getMarkers] {
            set box [$marker getBBox]
            set on_macro 0
            foreach macro_box $macro_boxes {
                if {[$box xMax] >= [$macro_box xMin] && [$box xMin] <= [$macro_box xMax] &&
                    [$box yMax] >= [$macro_box yMin] && [$box yMin] <= [$macro_box yMax]} {
                    set on_macro 1
                }
            }
            if {$on_macro} {
                incr pin_tiles
            } else {
                lappend congested [format "%s at (%.1f, %.1f) %s" [$direction getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$marker getComment]]
            }
        }
    }
}
puts "ROUTE overflow macro_pin_tiles $pin_tiles congested_tiles [llength $congested]"
foreach line [lrange $congested 0 19] {
    puts "ROUTE congested $line"
}
# A few isolated tiles with an overflow of one track are left to the detailed
# router. Many of them point to a placement fault, and stop the stage.
set congestion_limit 50
if {[llength $congested] > $congestion_limit} {
    flow_error "global routing overflows in [llength $congested] tiles away from the macro pins"
}

estimate_parasitics -global_routing
report_routed_timing global_route

#------------------------------------------------------------------------------
# Repair on global-route parasitics
#------------------------------------------------------------------------------
set setup_margin 0.0
set hold_margin  0.03

# The parasitics stay those of the global routes while the routes are open
# for incremental update, so nothing is estimated again inside this block.
# The test ports are released for the slew and hold repairs, so that the scan
# enable tree and the shift paths are repaired too. Removing a buffer inside
# the incremental route overflowed an edge's usage counter (GRT-0228), so the
# timing repair keeps the buffers.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -cap_margin 20 -slew_margin 10
read_constraints $func_sdc
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin
read_constraints $func_sdc
apply_padding
hold_trunk_diodes FIRM
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_repair.rpt

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
# The ratio margin leaves room for the detailed router's own detours. A
# met1 to met3 piece over the limit may get a jumper on the layer above,
# which cuts the piece at its gate; a met4 piece can't, since met5 carries no
# signal, and gets diodes. Diodes alone seldom serve with the diode's true
# model: the first raises a met layer's limit from 400 to about 2,780 and
# each further one by only 174, and the repair gives a gate ten at most.
# No slew repair follows: in run r08 a repair after the diodes strung
# nine buffers on one labeler net (-3.3 ns), and a diode's load is a small
# part of any repaired net's. With the diodes ahead of the repair instead,
# the estimate that the repair needs stopped the stage with EST-0104.
set diode_master sky130_fd_sc_hd__diode_2

apply_padding
repair_antennas $diode_master -iterations 5 -ratio_margin 30 -allow_congestion
global_route -start_incremental
apply_padding
detailed_placement
hold_trunk_diodes PLACED
global_connect
global_route -end_incremental -allow_congestion
check_placement -verbose
check_antennas -report_file $build_dir/reports/antenna_global.rpt

estimate_parasitics -global_routing
report_routed_timing global_route_repaired
write_guides $build_dir/route.guide

#------------------------------------------------------------------------------
# Decap
#------------------------------------------------------------------------------
# Decap cells go in ahead of detailed routing, because placed later their
# shapes can break spacing to wires already routed. The narrow fill cells
# close the gaps that no combination of decap widths fits.
set decap_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $decap_masters
global_connect

save_stage $build_dir/global_route.odb

