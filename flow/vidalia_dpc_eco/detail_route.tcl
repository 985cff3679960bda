# Vidalia-DPC ECO detailed routing

source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc_eco/hold_wires.tcl
source flow/vidalia_dpc_eco/folders.tcl

read_db $eco_build/route/5_patch_global.odb
set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)

# Read the nets to route
set channel [open $eco_build/route/nets.txt]
set nets {}
foreach name [lsearch -all -inline -not [split [read $channel] "\n"] ""] {
    lappend nets [$block findNet $name]
}
close $channel

# Hold every other net
# The detailed router would route every regular net again, so each net
# that the patch left alone is held as a special net for the route. Its
# guides go too, since the router stops (DRT-0218) on the guides of a
# special net.
set held [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $nets} continue
    hold_net $net
    $net clearGuides
    dict set held [$net getName] 1
}
puts "route: [dict size $held] nets held"

# Route in detail
# The router cannot move a held net's wire, so a violation against one
# stays to the last iteration, each of which takes minutes on the whole
# die. The route ends after 8 iterations, two more than the release 1.0
# top's route needed, and the held nets in what is left are routed in the
# next attempt.
set end_iteration 8
file delete -force $report_dir/5_patch_route_drc.rpt
detailed_route \
    -no_pin_access \
    -output_drc $report_dir/5_patch_route_drc.rpt \
    -droute_end_iter $end_iteration \
    -verbose 1

# Save the routed nets with the held ones
# The held nets are released in a session of their own, since removing
# special wires after the router in the same session crashed it.
write_db $eco_build/route/5_patch_held.odb
puts "route: wrote $eco_build/route/5_patch_held.odb"

# Name the held nets in the violations
# They are routed again in the next attempt.
set routed [dict create]
foreach net $nets { dict set routed [$net getName] 1 }
set sorted [sort_violations $report_dir/5_patch_route_drc.rpt $routed [dict create]]
puts "route: [dict get $sorted total] DRC violations, [llength [dict get $sorted held]] held nets among their sources"
if {[dict get $sorted total]} {
    set channel [open $report_dir/5_route_conflict_nets.txt a]
    foreach name [dict get $sorted held] {
        puts $channel $name
        puts "route: held net $name is in a violation"
    }
    close $channel
    error "route: [dict get $sorted total] DRC violations after the detailed route"
}
