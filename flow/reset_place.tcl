# Region of the core reset synchronizer at the south mouth of the vertical channel

# The synchronizer's port enable gates llr_ready on the west edge and dec_valid on the east edge,
# so its registers stay in a box halfway between, under the channel between the south engines and
# clear of the engines' halo. Left free, the enable register moved 66 um west with a change of the
# engine, and its path to dec_valid became the top's worst.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $reset_synchronizer_place west_name east_name half_width depth
set west [$block findInst $west_name]
set east [$block findInst $east_name]
if {$west eq "NULL" || $east eq "NULL"} {
    error "reset region: no engine named $west_name or $east_name"
}
set mouth_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
set mouth_y [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin]) - round($edge_halo * $dbu)}]
set x1 [expr {$mouth_x - round($half_width * $dbu)}]
set x2 [expr {$mouth_x + round($half_width * $dbu)}]
set y1 [expr {$mouth_y - round($depth * $dbu)}]

set region [odb::dbRegion_create $block reset_synchronizer]
odb::dbBox_create $region $x1 $y1 $x2 $mouth_y
$region setRegionType INCLUSIVE
foreach name $reset_synchronizer_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "reset region: no register named $name"
    }
    $region addInst $inst
}
puts [format "reset region: %d registers in %.1f %.1f %.1f %.1f um" [llength $reset_synchronizer_registers] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($mouth_y) / $dbu}]]
