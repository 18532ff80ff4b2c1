# =============================================================================
# lef_bad.tcl : Abstract faults that the LEF check must catch
# =============================================================================

# Usage: tclsh tests/cases/lef_bad.tcl GOOD.lef BAD.lef

lassign $argv good bad
set source [open $good]
set lines  [split [read $source] \n]
close $source

regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [join $lines \n] -> width height

# Widest met4 obstruction column, which lies over an SRAM column
set in_met4 0
set widest  -1
set span    0.0
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set in_met4 [expr {$layer eq "met4"}]
    } elseif {$in_met4 && [regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> x0 x1] && $x1 - $x0 > $span} {
        set widest $i
        set span [expr {$x1 - $x0}]
    }
}

set out [open $bad w]
set pin   ""
set in_obs 0
set skip   0
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    }

    # meas_valid moved one pin pitch north
    if {$pin eq "meas_valid" && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
        set line [format "%s %s %.3f %s %.3f ;" $lead $x0 [expr {$y0 + 1.36}] $x1 [expr {$y1 + 1.36}]]
    }

    # met2 obstruction dropped
    if {$in_obs && [regexp {^\s*LAYER\s+met2\s*;} $line]} {
        set skip 2
    }
    if {$skip} {
        incr skip -1
        continue
    }

    # Widest met4 column dropped, which opens SRAM metal
    if {$i == $widest} {
        continue
    }
    puts $out $line

    # met4 obstruction over openings of the spine
    if {$in_obs && [regexp {^\s*LAYER\s+met4\M} $line]} {
        puts $out [format "      RECT 1000.000 0.000 1010.000 %s ;" $height]
    }
}
close $out
