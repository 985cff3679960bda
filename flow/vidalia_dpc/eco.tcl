# Vidalia-DPC top timing ECO

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/vidalia_dpc/5_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "build/vidalia_dpc/5_eco.odb"}]
set report_dir [file dirname $eco_output]
set stage [file rootname [file tail $eco_output]]
file mkdir $report_dir

read_db $eco_input
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
puts "eco: read $eco_input"

# Time against the routed tree
# scan_en stays free, so that shift paths into the scan inputs are repaired
# for hold as well.
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
define_process_corner -ext_model_index 0 nominal
extract_and_read $report_dir/${stage}_before.spef

# Report the worst slack of each corner
proc report_slack {label} {
    set line "eco: $label"
    foreach {scene min_max} {slow max fast min slow min} {
        set slack [sta::worst_slack_scene [sta::find_scene $scene] $min_max]
        append line " $scene $min_max [sta::format_time $slack 2]"
    }
    puts $line
}
report_slack "worst slack before repair (ps):"

# Record each net's pins and each cell's master
# A net whose pins change or move loses its wires, and only those nets
# are routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set signature {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend signature [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $signature]
    }
    return $pins
}
set pins_before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Lock every placed cell
# Repair legalizes after each pass, and every cell that it moves loses the
# wires of its nets. Locked cells stay where they are, so only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: locked [llength $locked] cells"

# Repair hold, then setup
# Repair routes each new net globally to estimate it. The routed top
# reports overflow, and with the router's default congestion passes every
# hold buffer took 1.5 minutes, so the passes are cut to one. Congestion is
# allowed, so that only the changed nets are routed again.
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
global_route -start_incremental -allow_congestion -congestion_iterations 1
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns $route(repair_tns) -skip_pin_swap

# Free new and resized cells for legalization
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend touched $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend touched $inst
    }
}
puts "eco: [llength $touched] cells added or resized"
detailed_placement -max_displacement {40 40}
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Route the changed nets globally
global_route -end_incremental -allow_congestion -congestion_iterations 1 \
    -congestion_report_file $report_dir/${stage}_congestion.rpt

# Drop the wires of any other net that changed
set pins_after [net_pins]
set changed 0
dict for {name signature} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $signature} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        puts "eco: net $name changed outside the global route"
    }
    incr changed
}
puts "eco: $changed nets changed"

# Count the nets left to route
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets [$net getName]
    }
    return $nets
}
set reroute [unrouted_nets]
puts "eco: [llength $reroute] nets to route: [lrange $reroute 0 19]"
# Stop before the router takes on most of the top, which takes longer
# than routing it from the start.
set reroute_limit 500
if {[llength $reroute] > $reroute_limit} {
    error "eco: [llength $reroute] nets lost their wires, more than $reroute_limit, so the top would be routed again"
}

# Save the global routes
# Detailed routing can restart from here without repeating the repair.
write_db $report_dir/${stage}_global_route.odb
puts "eco: wrote $report_dir/${stage}_global_route.odb"

# Route the changed nets in detail
# An untouched net can stop the router with DRT-1231, when its pin has no
# access point left next to a new cell. Its wires are dropped and the
# router runs again, at most three times.
set attempt 0
while 1 {
    incr attempt
    set route_log $report_dir/${stage}_route_$attempt.log
    if {![catch {
        tee -file $route_log [list detailed_route \
            -output_drc $report_dir/${stage}_drc.rpt \
            -droute_end_iter $route(end_iteration) \
            -verbose 1]
    } message]} {
        break
    }
    set channel [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 3 || $pins eq ""} {
        error "eco: detailed routing failed: $message"
    }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            error "eco: no net found for pin $pin"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: DRT-1231 on $pin, net [$net getName] to be routed again"
    }
}
set violations [detailed_route_num_drvs]
puts "eco: detailed routing ended with $violations violations"
if {$violations > 0} {
    error "eco: $violations routing violations are left, see $report_dir/${stage}_drc.rpt"
}

# Check timing on the new extraction
extract_and_read $report_dir/${stage}.spef
report_slack "worst slack after repair (ps):"
report_checks -path_delay max -scenes slow -format full_clock_expanded > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $report_dir/${stage}_hold.rpt

write_db $eco_output
puts "eco: wrote $eco_output"
