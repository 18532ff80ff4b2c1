# =============================================================================
# manufacturing_bad.tcl : Faults that the manufacturability check must catch
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# met2 wire on the clock trunk
# The port net drives the root buffer once the tree exists. The wire is built
# on a scratch net and appended, because a net's wire can't be extended in
# place.
set clock_net [[$block findBTerm core_clk] getNet]
set pin_box   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x0        [expr {[$pin_box xMax] + 30 * $dbu}]
set y0        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set scratch   [odb::dbNet_create $block manufacturing_bad_scratch]
set wire      [odb::dbWire_create $scratch]
set encoder   [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x0 [expr {$y0 + 40 * $dbu}]
$encoder end
if {[$clock_net getWire] eq "NULL"} {
    set target [odb::dbWire_create $clock_net]
} else {
    set target [$clock_net getWire]
}
$target append $wire
odb::dbNet_destroy $scratch

# Cell moved against a scan flop
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set flop_box [$flop getBBox]
set nearest ""
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $flop && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER" &&
        [$inst getPlacementStatus] ni {LOCKED FIRM} &&
        [$box yMin] == [$flop_box yMin] && [$box xMin] >= [$flop_box xMax] &&
        ($nearest eq "" || [$box xMin] < [[$nearest getBBox] xMin])} {
        set nearest $inst
    }
}
$nearest setLocation [$flop_box xMax] [$flop_box yMin]

# met4 stripe in a reserved track of the spine
set layer  [$tech findLayer met4]
set tracks [[$block findTrackGrid $layer] getGridX]
set track  [lindex $tracks [expr {([llength $tracks] / 2 / 4) * 4}]]
set half   [expr {[$layer getWidth] / 2}]
set ycentre [expr {([$die yMin] + [$die yMax]) / 2}]
set stripe [odb::dbSWire_create [$block findNet vssd1] ROUTED]
odb::dbSBox_create $stripe $layer [expr {$track - $half}] $ycentre [expr {$track + $half}] [expr {$ycentre + 20 * $dbu}] STRIPE
