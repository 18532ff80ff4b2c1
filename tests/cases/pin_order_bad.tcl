# =============================================================================
# pin_order_bad.tcl : Pin move that the pin order check must catch
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# meas_valid moved 20 um south on its edge
set bterm [$block findBTerm meas_valid]
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {20 * $dbu}]
set x0    [$box xMin]
set y0    [expr {[$box yMin] - $shift}]
set x1    [$box xMax]
set y1    [expr {[$box yMax] - $shift}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
$pin setPlacementStatus PLACED
