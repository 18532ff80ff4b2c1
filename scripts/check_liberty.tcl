# =============================================================================
# check_liberty.tcl : dogf timing model against the routed database
# =============================================================================

# Usage: LIBERTY_CORNER=slow LIBERTY_FILE=build/flow/handoff/dogf_ss_100C_1v60.lib \
#        openroad -exit scripts/check_liberty.tcl
# One corner a session, as the model was written. The database is timed with
# the model's constraints and without derates, as write_timing_model times it.

if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 1
}
source flow/dogf/setup.tcl

set tolerance_ns  0.010
set tolerance_pct 1.0
set handoff_dir   $build_dir/handoff

set failures 0
proc result {item ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-26s %s" $item $detail]
    } else {
        puts [format "FAIL  %-26s %s" $item $detail]
        incr failures
    }
}

proc give_up {item detail} {
    result $item 0 $detail
    puts "LIBERTY CHECK FAIL"
    exit 1
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
set model_corners [dict merge $corners {typical {lib tt_025C_1v80 rc nom}}]
set corner [expr {[info exists ::env(LIBERTY_CORNER)] ? $::env(LIBERTY_CORNER) : ""}]
if {![dict exists $model_corners $corner]} {
    give_up input "LIBERTY_CORNER '$corner' is none of [dict keys $model_corners]"
}
set pvt       [dict get $model_corners $corner lib]
set liberty   [expr {[info exists ::env(LIBERTY_FILE)] ? $::env(LIBERTY_FILE) : "$handoff_dir/${design}_$pvt.lib"}]
set model_sdc $handoff_dir/${design}_model.sdc
set spef      [expr {$corner eq "typical" ? "$handoff_dir/${design}_$pvt.spef" : "$build_dir/final.$corner.spef"}]
foreach file [list $build_dir/final.odb $liberty $model_sdc $spef] {
    if {![file readable $file]} {
        give_up input "$file can't be read"
    }
}

# Clock to output is compared at the constraints' output load (pF). A timer
# adds the model's own pin capacitance to it, as the model leaves the block's
# output net out of its tables.
set source [open $model_sdc]
set loads [regexp -all -inline -line {^\s*set_load\s+([0-9.]+)\s} [read $source]]
close $source
if {[llength $loads] != 2} {
    give_up input "$model_sdc has no single set_load"
}
set output_load [lindex $loads 1]
puts "INFO  corner                     $corner ($pvt)"
puts "INFO  model                      $liberty"

#------------------------------------------------------------------------------
# Model
#------------------------------------------------------------------------------
# Tables by pin, timing type and table name: {related_pin index values}
set model {}
set pin_loads {}
set pin ""
set related ""
set type ""
set table ""
set index {}
set source [open $liberty]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> capacitance]} {
        dict set pin_loads $pin $capacitance
        continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set related ""
        set type ""
        continue
    }
    if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
        continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        continue
    }
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\)\s*\{} $line -> table]} {
        set index {}
        continue
    }
    if {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
        set index [split [string map {" " ""} $axis] ,]
        continue
    }
    if {$table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> numbers]} {
        dict set model "$pin $type $table" [list $related $index [split [string map {" " ""} $numbers] ,]]
        set table ""
    }
}
close $source
if {![dict size $model]} {
    give_up model "no timing tables found in $liberty"
}

# Linear interpolation in a one-axis table, clamped to its ends
proc table_value {index values x} {
    if {![llength $index]} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * (min(max($x, $x0), $x1) - $x0) / ($x1 - $x0)}]
}

#------------------------------------------------------------------------------
# Database timing
#------------------------------------------------------------------------------
set_thread_count $threads
read_db $build_dir/final.odb
define_corners $corner
read_liberty -corner $corner $kit_dir/lib/sky130_fd_sc_hd__$pvt.lib
foreach master $sram_masters {
    read_liberty -corner $corner $view_dir/$master.lib
}
set ::clock_tree_built 1

# The loads are set before the parasitics are read, because a load set
# later is timed wrongly until the parasitics are read again.
if {[catch {read_sdc $model_sdc} message]} {
    give_up input "$model_sdc: $message"
}
read_spef -corner $corner $spef
unset_timing_derate

# Ports by group: direction and clock
set groups {
    meas_data  {input  core_clk {meas_data[*]}}
    meas_valid {input  core_clk meas_valid}
    obj_ready  {input  obj_clk  obj_ready}
    meas_ready {output core_clk meas_ready}
    obj_data   {output obj_clk  {obj_data[*]}}
    obj_valid  {output obj_clk  obj_valid}
}

# Input delays of zero on the checked inputs, so that an arrival is the
# delay from the port
dict for {group entry} $groups {
    lassign $entry direction clock pattern
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock $clock [get_ports $pattern]
    }
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# One database figure and its model counterpart, or an error text
proc compare {port kind rf clock} {
    global model output_load pin_loads
    set edge [expr {$rf eq "rise" ? "-rise" : "-fall"}]
    switch $kind {
        setup - hold {
            set delay [expr {$kind eq "setup" ? "max" : "min"}]
            set ends [find_timing_paths ${edge}_from [get_ports $port] -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            set key "$port ${kind}_rising ${rf}_constraint"
        }
        output {
            set ends [find_timing_paths ${edge}_to [get_ports $port] -path_delay max \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            set key "$port rising_edge cell_$rf"
        }
    }
    if {![llength $ends]} {
        return [list error "no timed path"]
    }
    set end [lindex $ends 0]
    set arrival [ns [$end data_arrival_time]]
    switch $kind {
        setup   { set figure [expr {$arrival - [ns [$end target_clk_delay]] + [ns [$end margin]]}] }
        hold    { set figure [expr {[ns [$end target_clk_delay]] - $arrival + [ns [$end margin]]}] }
        output  { set figure $arrival }
    }
    if {![dict exists $model $key]} {
        return [list error "no $key in the model"]
    }
    lassign [dict get $model $key] related index values
    if {$related ne $clock} {
        return [list error "$key is related to '$related', not $clock"]
    }
    set load 0.0
    if {$kind eq "output"} {
        if {![dict exists $pin_loads $port]} {
            return [list error "no capacitance of $port in the model"]
        }
        set load [expr {$output_load + [dict get $pin_loads $port]}]
    }
    set value [table_value $index $values $load]
    return [list $figure $value]
}

#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------
dict for {group entry} $groups {
    lassign $entry direction clock pattern
    set ports [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    set kinds [expr {$direction eq "input" ? {setup hold} : {output}}]
    foreach kind $kinds {
        set errors {}
        set worst 0.0
        set where ""
        foreach port $ports {
            foreach rf {rise fall} {
                set found [compare $port $kind $rf $clock]
                lassign $found figure value
                if {$figure eq "error"} {
                    lappend errors "$port $rf: $value"
                    continue
                }
                set difference [expr {abs($value - $figure)}]
                set allowed    [expr {max($tolerance_ns, abs($figure) * $tolerance_pct / 100.0)}]
                if {$difference > $allowed} {
                    lappend errors [format "%s %s: model %.3f, database %.3f ns" $port $rf $value $figure]
                }
                if {$where eq "" || $difference > $worst} {
                    set worst $difference
                    set where [format "%s %s (model %.3f, database %.3f ns)" $port $rf $value $figure]
                }
            }
        }
        set label [expr {$kind eq "output" ? "clock to output" : $kind}]
        if {![llength $ports]} {
            result $corner.$kind.$group 0 "no port matches $pattern"
        } elseif {[llength $errors]} {
            result $corner.$kind.$group 0 "[llength $errors] of [expr {2 * [llength $ports]}] figures off: [join [lrange $errors 0 2] {, }]"
        } else {
            result $corner.$kind.$group 1 [format "%s, %d ports, largest difference %.1f ps at %s" \
                $label [llength $ports] [expr {$worst * 1000}] $where]
        }
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
if {$failures} {
    puts "LIBERTY CHECK FAIL"
    exit 1
}
puts "LIBERTY CHECK PASS"
