# Vidalia-DPC ECO global routing

source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc_eco/hold_wires.tcl
source flow/vidalia_dpc_eco/folders.tcl

read_db $eco_build/5_patch.odb
set block [ord::get_db_block]

# Read the nets that the patch changed
set channel [open $report_dir/5_patch_nets.txt]
set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    lappend nets $net
}

# Add the nets of earlier attempts
# A detailed route that stops on a pin without an access point (DRT-1231)
# names a pin, and one that ends with violations against held nets names
# those nets. Such a net loses its wire too, and is routed again with the
# rest.
set access_file $report_dir/5_route_access_pins.txt
if {[file exists $access_file]} {
    set channel [open $access_file]
    foreach path [lsearch -all -inline -not [split [read $channel] "\n"] ""] {
        set split [string last / $path]
        set inst [$block findInst [string range $path 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "route: no instance for pin $path in $access_file" }
        set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route: pin $path has no net" }
        set net [$iterm getNet]
        if {$net ni $nets} {
            lappend nets $net
            puts "route: [$net getName] routed again, since $path had no access point"
        }
    }
    close $channel
}
set conflict_file $report_dir/5_route_conflict_nets.txt
if {[file exists $conflict_file]} {
    set channel [open $conflict_file]
    foreach name [lsearch -all -inline -not [split [read $channel] "\n"] ""] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route: no net $name in $conflict_file" }
        if {[$net isSpecial]} { error "route: $name is a supply net, which the ECO cannot route" }
        if {$net ni $nets} {
            lappend nets $net
            puts "route: $name routed again, since the last attempt left a violation against it"
        }
    }
    close $channel
}

# Check that no other net lacks its wire
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && $net ni $nets} {
        error "route: [$net getName] has no wire and is not among the patched nets"
    }
}
puts "route: [llength $nets] nets to route again"
file mkdir $eco_build/route
set channel [open $eco_build/route/nets.txt w]
foreach net $nets { puts $channel [$net getName] }
close $channel

# Route the changed nets globally
# Only the nets whose pins changed lose their wires. Touching one pin of
# each marks it for the incremental router, which otherwise sees no change
# in a session that starts after the edit. A new net has no guides, and
# the router takes it up only when it is created in the session, so each
# new net is made again under its own name.
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getGuides]] || [llength [$net getBTerms]]} {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        continue
    }
    set name [$net getName]
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms { $iterm connect $net }
}
global_route -end_incremental -congestion_report_file $report_dir/5_patch_congestion.rpt

# Find the pin access of every cell
# The detailed route reads it from the database, because the router,
# when it finds pin access itself with held nets in the block, crashes
# as it writes the access points back.
pin_access

write_db $eco_build/route/5_patch_global.odb
puts "route: wrote $eco_build/route/5_patch_global.odb"

# Check the held wires against the new cells
# A new cell stands on free sites, but a held wire may pass over it on a
# layer that the cell uses (M2 in the scan flops). The router cannot move a
# held wire, so such a net is routed again in the next attempt.
set start [odb::dbDatabase_create]
odb::read_db $start $start_file
set start_block [[$start getChip] getBlock]
set new_cells [dict create]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst [$block getInsts] {
    if {[$start_block findInst [$inst getName]] ne "NULL"} continue
    dict set new_cells [$inst getName] 1
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
odb::dbDatabase_destroy $start
set routed [dict create]
foreach net $nets { dict set routed [$net getName] 1 }
set margin [ord::microns_to_dbu 1.0]
drt::check_drc -output_file $report_dir/5_patch_cells_drc.rpt \
    -box [list [expr {round($x0) - $margin}] [expr {round($y0) - $margin}] [expr {round($x1) + $margin}] [expr {round($y1) + $margin}]]
set sorted [sort_violations $report_dir/5_patch_cells_drc.rpt $routed $new_cells]
puts "route: [dict size $new_cells] new cells checked, [dict get $sorted total] violations in their area,\
    [dict get $sorted before] of them there before the ECO, [llength [dict get $sorted held]] held nets on new cells"
if {[llength [dict get $sorted unresolved]]} {
    error "route: new cells in violations without a held net: [join [dict get $sorted unresolved] {; }]"
}
if {[llength [dict get $sorted held]]} {
    set channel [open $report_dir/5_route_conflict_nets.txt a]
    foreach name [dict get $sorted held] {
        puts $channel $name
        puts "route: held net $name is in a violation"
    }
    close $channel
    error "route: [llength [dict get $sorted held]] held nets pass over new cells"
}

