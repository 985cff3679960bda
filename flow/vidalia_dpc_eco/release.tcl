# Vidalia-DPC ECO routing, routed nets taken over

source flow/vidalia_dpc_eco/compare.tcl

set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco1"}]
set report_dir $eco_build/reports
set start_file build/vidalia_dpc/5_eco.odb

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

# Check the result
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
