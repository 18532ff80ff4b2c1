# =============================================================================
# units.tcl : Instances grouped by the design unit they serve
# =============================================================================

#------------------------------------------------------------------------------
# Unit of a named cell
#------------------------------------------------------------------------------
# Flat synthesis keeps the hierarchical names of registers, clock gates and
# macros only. Each bank belongs to its lane, and the small control units to
# the unit they sit beside in the floorplan.
proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} { return lane$lane }
    if {[regexp {^u_bank(\d+)\.} $name -> lane]}     { return lane$lane }
    switch -glob -- $name {
        u_ingest.*      - u_word_pipe.* - u_frame_ctrl.* - u_core_reset.* { return ingest }
        u_labeler.*     { return labeler }
        u_moment.*      - u_moment_table.* { return moment }
        u_resolve.*     - u_label_table.*  { return resolve }
        u_objout.*      { return objout }
    }
    return ""
}

#------------------------------------------------------------------------------
# Unit of every cell
#------------------------------------------------------------------------------
# A register, clock gate or macro takes the unit of its name. Logic takes the
# unit of the nearest named cell that it feeds, searched backwards level by
# level from the named cells' inputs; a cell that feeds no named cell takes
# the unit of the nearest named cell that feeds it. Nets with more loads than
# the fanout limit (clocks, resets, enables) carry no unit.
proc assign_units {{fanout_limit 32}} {
    set units [dict create]
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            dict set units $inst $unit
            lappend front $inst
        }
    }

    foreach direction {backward forward} {
        set level $front
        if {$direction eq "forward"} {
            set level [dict keys $units]
        }
        while {[llength $level]} {
            set next {}
            foreach inst $level {
                set unit [dict get $units $inst]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} { continue }
                    set toward_inputs [expr {$direction eq "backward"}]
                    if {[$iterm isInputSignal] != $toward_inputs} { continue }
                    set pins [$net getITerms]
                    if {[llength $pins] > $fanout_limit} { continue }
                    foreach other $pins {
                        set cell [$other getInst]
                        if {[dict exists $units $cell] || [[$cell getMaster] isBlock]} { continue }
                        if {$toward_inputs && ![$other isOutputSignal]} { continue }
                        if {!$toward_inputs && ![$other isInputSignal]} { continue }
                        dict set units $cell $unit
                        lappend next $cell
                    }
                }
            }
            set level $next
        }
    }
    return $units
}
