# Vidalia-DPC ECO routing, routed nets taken over

source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc_eco/compare.tcl
source flow/vidalia_dpc_eco/hold_wires.tcl
source flow/vidalia_dpc_eco/folders.tcl

# Read the database from before the hold
# Every held net keeps its wire and guides there, so only the routed
# nets' wires are taken over from the held database.
read_db $eco_build/route/5_patch_global.odb
set block [ord::get_db_block]
set held_db [odb::dbDatabase_create]
odb::read_db $held_db $eco_build/route/5_patch_held.odb
set held_block [[$held_db getChip] getBlock]

# Check that the router made no via of its own
# A wire is copied entry for entry, and its vias are the technology's.
if {[llength [$held_block getVias]] != [llength [$block getVias]]} {
    error "release: the router added [expr {[llength [$held_block getVias]] - [llength [$block getVias]]}] block vias"
}

# Take over the routed nets' wires
set channel [open $eco_build/route/nets.txt]
set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
set unrouted {}
foreach name $names {
    set net [$block findNet $name]
    set routed [$held_block findNet $name]
    if {$net eq "NULL" || $routed eq "NULL"} { error "release: net $name is missing" }
    if {[$net getWire] ne "NULL"} { error "release: $name already has a wire" }
    if {[$routed getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted $name }
        continue
    }
    set wire [odb::dbWire_create $net]
    $wire append [$routed getWire]
    if {[wire_entries $net] ne [wire_entries $routed]} { error "release: the wire of $name did not copy entry for entry" }
}
odb::dbDatabase_destroy $held_db
puts "release: wires of [expr {[llength $names] - [llength $unrouted]}] routed nets taken over"

# Check the routed nets on the real layout
# The router saw each held net as special boxes, and its checker reads no
# short between a special net and a routed one, so the routed nets and the
# new cells are checked again here with every net as it is. A held net in
# a violation is routed again in the next attempt.
set start [odb::dbDatabase_create]
odb::read_db $start $start_file
set start_block [[$start getChip] getBlock]
set new_cells [dict create]
set area {1e12 1e12 -1e12 -1e12}
proc widen {area x0 y0 x1 y1} {
    lassign $area a b c d
    return [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
}
foreach inst [$block getInsts] {
    if {[$start_block findInst [$inst getName]] ne "NULL"} continue
    dict set new_cells [$inst getName] 1
    set box [$inst getBBox]
    set area [widen $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
odb::dbDatabase_destroy $start
set routed [dict create]
foreach name $names {
    dict set routed $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            set area [widen $area $x $y $x $y]
        } else {
            set area [widen $area {*}[lrange $shape 2 5]]
        }
    }
}
set margin [ord::microns_to_dbu 1.0]
lassign $area x0 y0 x1 y1
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
drt::check_drc -output_file $report_dir/5_patch_release_drc.rpt \
    -box [list [expr {round($x0) - $margin}] [expr {round($y0) - $margin}] [expr {round($x1) + $margin}] [expr {round($y1) + $margin}]]
set sorted [sort_violations $report_dir/5_patch_release_drc.rpt $routed $new_cells]
puts [format "release: checked %.1f x %.1f um round the routed nets: %d violations, %d of them there before the ECO" \
    [ord::dbu_to_microns [expr {round($x1 - $x0)}]] [ord::dbu_to_microns [expr {round($y1 - $y0)}]] \
    [dict get $sorted total] [dict get $sorted before]]
if {[llength [dict get $sorted held]]} {
    set channel [open $report_dir/5_route_conflict_nets.txt a]
    foreach name [dict get $sorted held] {
        puts $channel $name
        puts "release: held net $name is in a violation"
    }
    close $channel
    error "release: [llength [dict get $sorted held]] held nets in violations with the routed nets"
}
foreach violation [dict get $sorted alone] {
    puts "release: warning: $violation, with no other net or cell named"
}
if {[llength [dict get $sorted unresolved]]} {
    error "release: violations among the routed nets and new cells: [join [dict get $sorted unresolved] {; }]"
}

# Check the router's own result
if {![file exists $report_dir/5_patch_route_drc.rpt]} { error "release: the router wrote no DRC report" }
set channel [open $report_dir/5_patch_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
check_antennas -report_file $report_dir/5_patch_antenna.rpt
check_start_cells release $start_file
set rerouted [rerouted_nets $start_file]
set channel [open $report_dir/5_patch_rerouted.txt w]
foreach name $rerouted { puts $channel $name }
close $channel
puts "release: nets rerouted [llength $rerouted] ([llength $names] patched), DRC violations $violations, unrouted [llength $unrouted]"
if {$violations || [llength $unrouted]} {
    error "release: $violations DRC violations and [llength $unrouted] unrouted nets ([join $unrouted { }])"
}

write_db $eco_build/5_patch_route.odb
puts "release: wrote $eco_build/5_patch_route.odb"
