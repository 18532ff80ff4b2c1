# =============================================================================
# liberty_bad.tcl : Timing model faults that the Liberty check must catch
# =============================================================================

# Usage: tclsh tests/cases/liberty_bad.tcl GOOD.lib BAD.lib

lassign $argv good bad
set source [open $good]
set lines  [split [read $source] \n]
close $source

set out [open $bad w]
set pin   ""
set type  ""
set table ""
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table

    # meas_valid setup 100 ps larger
    if {$pin eq "meas_valid" && $type eq "setup_rising" && $table eq "rise_constraint" &&
        [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> lead value tail]} {
        set line [format "%s%.5f%s" $lead [expr {$value + 0.1}] $tail]
    }

    # obj_ready hold 50 ps smaller
    if {$pin eq "obj_ready" && $type eq "hold_rising" && $table eq "fall_constraint" &&
        [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> lead value tail]} {
        set line [format "%s%.5f%s" $lead [expr {$value - 0.05}] $tail]
    }

    # obj_data[5] clock to output 50 ps larger
    if {$pin eq "obj_data\[5\]" && $table eq "cell_rise" &&
        [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> lead values tail]} {
        set values [lmap value [split $values ,] {format %.5f [expr {$value + 0.05}]}]
        set line "$lead[join $values ,]$tail"
    }

    # meas_ready related to the wrong clock
    if {$pin eq "meas_ready" && [regexp {^(\s*related_pin\s*:\s*)"core_clk"} $line -> lead]} {
        set line "$lead\"obj_clk\";"
    }
    puts $out $line
}
close $out
