# ECO area boxes

foreach {name default} {ECO_DB build/eco1/6_final.odb ECO_START build/vidalia_dpc/5_eco.odb ECO_REROUTED build/eco1/reports/5_patch_rerouted.txt
        ECO_AREA build/eco1/reports/eco_area.txt} {
    set $name [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
foreach path [list $ECO_DB $ECO_START $ECO_REROUTED] {
    if {![file readable $path]} {
        puts stderr "eco_area: cannot read $path"
        exit 1
    }
}

source flow/vidalia_dpc_eco/hold_wires.tcl

# Load the routed ECO top
read_db $ECO_DB
set block [ord::get_db_block]
puts "eco_area: read [$block getName] from $ECO_DB"

proc widen {area box} {
    if {[llength $box] == 1} {
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $area x0 y0 x1 y1
    lassign $box a b c d
    return [list [expr {min($x0, $a, $c)}] [expr {min($y0, $b, $d)}] [expr {max($x1, $a, $c)}] [expr {max($y1, $b, $d)}]]
}
proc microns {area} {
    return [join [lmap value $area {format %.3f [ord::dbu_to_microns $value]}]]
}
set empty {1e15 1e15 -1e15 -1e15}
set output [open $ECO_AREA w]
puts $output "die [microns [widen $empty [$block getDieArea]]]"

# Write the middle fence
set fence $empty
foreach region [$block getRegions] {
    if {[$region getName] ne "middle"} continue
    foreach box [$region getBoundaries] { set fence [widen $fence $box] }
}
if {[lindex $fence 0] > [lindex $fence 2]} {
    puts stderr "eco_area: no region named middle"
    exit 1
}
puts $output "middle_fence [microns $fence]"

# Bound the cells that the start lacks
# Fill is laid again after the ECO, so filler cells are left out.
set start [odb::dbDatabase_create]
odb::read_db $start $ECO_START
set start_block [[$start getChip] getBlock]
set cells $empty
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [$start_block findInst [$inst getName]] ne "NULL"} continue
    set cells [widen $cells [$inst getBBox]]
    incr count
}
odb::dbDatabase_destroy $start
if {$count == 0} {
    puts stderr "eco_area: $ECO_DB has no cell that $ECO_START lacks"
    exit 1
}
puts $output "new_cells [microns $cells]"
puts "eco_area: $count new cells"

# Bound the wires of the nets routed again
set channel [open $ECO_REROUTED]
set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
set wires $empty
set wired 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts stderr "eco_area: net $name is not in $ECO_DB"
        exit 1
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - - x y
            set wires [widen $wires [list $x $y $x $y]]
        } else {
            set wires [widen $wires [lrange $shape 2 5]]
        }
    }
    incr wired
}
if {$wired == 0} {
    puts stderr "eco_area: none of the [llength $names] nets in $ECO_REROUTED has a wire"
    exit 1
}
puts $output "rerouted_wires [microns $wires]"
puts $output "eco [microns [widen $wires $cells]]"
close $output
puts "eco_area: $wired of [llength $names] nets routed again have wires"
puts "eco_area: wrote $ECO_AREA"
