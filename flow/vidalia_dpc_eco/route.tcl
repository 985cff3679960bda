# Vidalia-DPC ECO global routing

source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc_eco/hold_wires.tcl

set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco1"}]
set report_dir $eco_build/reports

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
        if {$net ni $nets} {
            lappend nets $net
            puts "route: $name routed again, since the last attempt left a violation against it"
        }
    }
    close $channel
}

# Add the nets whose wires cross a new cell
# The start routed some nets over sites that were free then. A held wire
# keeps its place, and the router does not check it against the cells
# under it, so it would short to a new cell's own metal (the first trial's
# LVS found six such shorts). The cells' layouts hold more metal than
# their abstracts, so a cell's whole outline counts on M1, and on M2 for
# cells whose abstract has M2 (the scan flops). Each net with a shape
# within 0.05 um of such an outline, or a via landing there, is routed
# again.
package require json
set channel [open $report_dir/patch.json]
set patch [json::json2dict [read $channel]]
close $channel
set added {}
foreach cell [dict get $patch cells_added] {
    dict set added [string map {\\ ""} [dict get $cell name]] 1
}
set margin [ord::microns_to_dbu 0.05]
set outlines [dict create M1 {} M2 {}]
set found 0
foreach inst [$block getInsts] {
    if {![dict exists $added [string map {\\ ""} [$inst getName]]]} continue
    incr found
    set box [$inst getBBox]
    set outline [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    dict lappend outlines M1 $outline
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            dict lappend outlines M2 $outline
            break
        }
    }
}
if {$found != [dict size $added]} {
    error "route: found $found of the [dict size $added] added cells"
}
puts "route: [llength [dict get $outlines M1]] new cells guard M1, [llength [dict get $outlines M2]] of them M2 too"
proc crosses {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $nets} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] in {segment rect}} {
            lassign $shape - layer x0 y0 x1 y1
            set layers [list [$layer getName]]
        } else {
            lassign $shape - via x y
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set box [$via getBBox]
            set x0 [expr {$x + [$box xMin]}]
            set y0 [expr {$y + [$box yMin]}]
            set x1 [expr {$x + [$box xMax]}]
            set y1 [expr {$y + [$box yMax]}]
        }
        set hit 0
        foreach name {M1 M2} {
            if {$name in $layers && [crosses [dict get $outlines $name] $x0 $y0 $x1 $y1]} { set hit 1 }
        }
        if {$hit} {
            lappend nets $net
            incr crossing
            puts "route: [$net getName] routed again, since its wire crosses a new cell"
            break
        }
    }
}
puts "route: $crossing held nets cross a new cell"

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

