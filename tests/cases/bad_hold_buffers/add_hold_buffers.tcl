# Top whose flow hold steps alone put the hold-buffer share over the limit

# Adds BUFx2 buffers to the routed top, named as the top's leaf hold step
# (hold_leafN) and its shift-mode hold step (shift_holdN) name theirs, until
# they alone carry 12% of the cell area over all levels. The resizer's holdN
# buffers are left as they are, so their share stays under the 10% limit and
# only a count that follows every hold step's names sees the miss. The
# buffers are placed and unconnected, which the cell-mix check does not read.
foreach name {BAD_SOURCE_DB BAD_LANE_DB BAD_DB} {
    if {![info exists ::env($name)]} { error "add_hold_buffers: set $name" }
}
set share 0.12
set lane_copies 8

# Cell area of a database, without fill, decap, taps and macros
proc cell_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] ne "CORE" || [string match DECAP* $name] || [string match FILLER* $name]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(BAD_LANE_DB)
set lane_area [cell_area [[$lane_db getChip] getBlock]]

read_db $::env(BAD_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total [expr {[cell_area $block] + $lane_copies * $lane_area}]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

# Added area a such that a / (total + a) = share
set count [expr {int(ceil($share * $total / (1.0 - $share) / $buffer_area))}]
set core [$block getCoreArea]
set index 900000
for {set added 0} {$added < $count} {incr added} {
    set prefix [expr {$added % 2 ? "shift_hold" : "hold_leaf"}]
    while {[$block findInst $prefix$index] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $master $prefix$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    incr index
}
puts [format "add_hold_buffers: %d buffers, %.1f um2, against %.1f um2 of cells over all levels" \
    $count [expr {$count * $buffer_area}] $total]
write_db $::env(BAD_DB)
