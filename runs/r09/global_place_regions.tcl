# =============================================================================
# global_place_regions.tcl : Global placement trial by unit regions
# =============================================================================

source flow/dogf/setup.tcl
source [file join [file dirname [info script]] units.tcl]

open_stage $build_dir/pdn.odb
read_constraints $func_sdc
check_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
apply_padding

#------------------------------------------------------------------------------
# Floorplan geometry
#------------------------------------------------------------------------------
set dbu [[block] getDbUnitsPerMicron]
proc um {value} { global dbu; return [expr {double($value) / $dbu}] }
proc dbu {value} { global dbu; return [expr {round($value * $dbu)}] }

set macro_box {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    dict set macro_box [macro_owner $inst] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core [[block] getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1

# The spine lies between the bank columns' halos, and its two halves face
# the west and east columns.
set spine_x0  [expr {[lindex [dict get $macro_box u_bank0] 2] + $macro_halo}]
set spine_x1  [expr {[lindex [dict get $macro_box u_bank4] 0] - $macro_halo}]
set spine_mid [expr {($spine_x0 + $spine_x1) / 2.0}]

#------------------------------------------------------------------------------
# Regions
#------------------------------------------------------------------------------
# Each unit is placed in a region, which holds its registers and the logic
# that feeds them. The regions steer global placement only and are removed
# straight after it, so that repair and tree buffers can go anywhere.
# The placer takes every fixed cell of the core off each region's capacity,
# so the regions are few and large: the four lanes of each quarter share one.

# Channel between two macros of a column, or between a macro and the core
# edge, from the column's outer edge to the spine
proc channel {side below above} {
    global macro_box macro_halo macro_edge_gap core_x0 core_x1 core_y0 core_y1 spine_x0 spine_x1
    set y0 [expr {$below eq "" ? $core_y0 : [lindex [dict get $macro_box $below] 3] + $macro_halo}]
    set y1 [expr {$above eq "" ? $core_y1 : [lindex [dict get $macro_box $above] 1] - $macro_halo}]
    if {$side eq "west"} {
        return [list [expr {$core_x0 + $macro_edge_gap}] $y0 $spine_x0 $y1]
    }
    return [list $spine_x1 $y0 [expr {$core_x1 - $macro_edge_gap}] $y1]
}

set middle_y0 [lindex [dict get $macro_box u_bank2] 3]
set middle_y1 [lindex [dict get $macro_box u_bank1] 1]
lassign [dict get $macro_box u_label_table] label_x0 label_y0 label_x1 label_y1

# Lanes in the quarter of the spine beside their banks, with the channels
# along the banks' data pins
dict set regions lanes_west_north [list \
    [list $spine_x0 $middle_y1 $spine_mid $core_y1] \
    [channel west u_bank1 u_bank0] [channel west u_bank0 ""]]
dict set regions lanes_west_south [list \
    [list $spine_x0 $core_y0 $spine_mid $middle_y0] \
    [channel west u_bank3 u_bank2] [channel west "" u_bank3]]
dict set regions lanes_east_north [list \
    [list $spine_mid $middle_y1 $spine_x1 $core_y1] \
    [channel east u_bank5 u_bank4] [channel east u_bank4 ""]]
dict set regions lanes_east_south [list \
    [list $spine_mid $core_y0 $spine_x1 $middle_y0] \
    [channel east u_bank7 u_bank6] [channel east "" u_bank7]]

# Ingest, labeler and moment unit in the middle of the spine's west half,
# beside the moment table and out to the measurement pins in the west channel
# north of it. Resolution and object output in the east half, beside the
# label table and in the gap that the narrower table leaves, out to the
# object pins in the east channel south of it.
dict set regions middle_west [list \
    [list $spine_x0 $middle_y0 $spine_mid $middle_y1] \
    [channel west u_moment_table u_bank1] [channel west u_bank2 u_moment_table]]
dict set regions middle_east [list \
    [list $spine_mid $middle_y0 $spine_x1 $middle_y1] \
    [list $spine_x1 [expr {$label_y0 - $macro_halo}] [expr {$label_x0 - $macro_halo}] [expr {$label_y1 + $macro_halo}]] \
    [channel east u_label_table u_bank5] [channel east u_bank6 u_label_table]]

set region_of_unit {
    ingest middle_west  labeler middle_west  moment middle_west
    resolve middle_east  objout middle_east
    lane0 lanes_west_north  lane1 lanes_west_north  lane2 lanes_west_south  lane3 lanes_west_south
    lane4 lanes_east_north  lane5 lanes_east_north  lane6 lanes_east_south  lane7 lanes_east_south
}

#------------------------------------------------------------------------------
# Members
#------------------------------------------------------------------------------
set units [assign_units]

set groups {}
dict for {name boxes} $regions {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    }
    dict set groups $name [odb::dbGroup_create $region $name]
}
set members [dict create]
dict for {inst unit} $units {
    if {[[$inst getMaster] isBlock]} { continue }
    set name [dict get $region_of_unit $unit]
    [dict get $groups $name] addInst $inst
    dict incr members $name
}
dict for {name boxes} $regions {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    puts [format "PLACE region %-16s %6d cells %9.0f um2" $name [dict get $members $name] $area]
}

#------------------------------------------------------------------------------
# Bank capture and write-back cells
#------------------------------------------------------------------------------
# A lane's cells on its bank's data pins are placed in the first row outside
# the bank's halo, straight across from their pins, and held there while the
# rest is placed. Cells on one net stack row by row.
set row_height [um [[[lindex [[block] getRows] 0] getSite] getHeight]]
set held {}
for {set lane 0} {$lane < 8} {incr lane} {
    set bank [[block] findInst u_bank$lane.u_macro]
    set bank_box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        if {![regexp {^(din0|dout1)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
        set pin [$iterm getBBox]
        set north [expr {[$pin yMin] > ([$bank_box yMin] + [$bank_box yMax]) / 2}]
        set row 0
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {$cell eq $bank || ![dict exists $units $cell] || [dict get $units $cell] ne "lane$lane"} { continue }
            if {[dict exists $held $cell]} { continue }
            set x [expr {[um [$pin xCenter]] - [um [[$cell getMaster] getWidth]] / 2.0}]
            if {$north} {
                set y [expr {[um [$bank_box yMax]] + $macro_halo + $row * $row_height}]
            } else {
                set y [expr {[um [$bank_box yMin]] - $macro_halo - ($row + 1) * $row_height}]
            }
            [dict get $groups [dict get $region_of_unit lane$lane]] removeInst $cell
            $cell setLocation [dbu $x] [dbu $y]
            $cell setPlacementStatus FIRM
            dict set held $cell 1
            incr row
        }
    }
}
puts "PLACE held at bank pins: [dict size $held] cells"

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------
# Timing-driven placement is left off: with regions, its first buffering
# pass ran for over ten minutes without progress.
global_placement -density 0.50

foreach region [[block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
dict for {cell value} $held {
    $cell setPlacementStatus PLACED
}

# Cells pulled out of a region pile up on its edge, some on one point, and
# the resizer's wire estimates on such nets take hours. They are spread to
# legal sites here.
detailed_placement

report_stage_timing global_place
save_stage $build_dir/global_place.odb
