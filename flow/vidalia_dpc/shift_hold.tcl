# Vidalia-DPC top shift-mode hold

set top_build build/vidalia_dpc
set report_dir $top_build/reports
file mkdir $report_dir

# Load the globally routed top with the shift constraints
# The sequential cells come from a run-time copy without the clock gate's
# condition (see corners.tcl), so the registers behind a gate are clocked.
read_db $top_build/5_global_route_func.odb
set seq_library_dir $top_build/lib
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source $platform/setRC.tcl
source flow/common/clock_freeze.tcl
keep_clock_gates
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.shift.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Read the functional setup slack of the port registers
set port_setup [dict create]
set channel [open $top_build/5_port_setup.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set port_setup {*}$line }
}
close $channel

# Buffer each endpoint that misses hold in shift mode
# A scan input or a lockup latch's data pin is read in shift mode only, so
# a buffer in front of it costs no functional path. A register fed from a
# data port gets the sample registers' margin, and at most one buffer, only
# where its functional setup slack keeps the guard, as in functional mode.
# Any other endpoint is reported and left.
proc scan_endpoint {pin} {
    set master [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    return [expr {([string match SDF* $master] && $port eq "SI") || ([string match DLL* $master] && $port eq "D")}]
}
set report [open $report_dir/5_shift_hold.txt w]
puts $report "# round endpoint hold_slack_ps action"
set added 0
set left {}
set port_buffered [dict create]
set search_margin [expr {max($route(hold_margin), $route(sample_hold_margin))}]

# Start the placer before the first buffer, which it places
# insert_buffer stops with a floating-point fault in a session whose
# detailed placer has not run yet. The placement is legal, so nothing moves.
legalize
global_route -start_incremental -allow_congestion -congestion_iterations 1
for {set round 1} {$round <= 3} {incr round} {
    set targets {}
    set left {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $search_margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {[$pin is_top_level_port]} {
            if {$slack < $route(hold_margin)} { lappend left [list $name $slack "output port"] }
        } elseif {[scan_endpoint $pin]} {
            if {$slack < $route(hold_margin)} {
                lappend targets $name
                puts $report [format "%d %s %.1f buffered" $round $name $slack]
            }
        } elseif {[dict exists $port_setup $name]} {
            if {$slack >= $route(sample_hold_margin)} continue
            set setup [dict get $port_setup $name]
            if {![dict exists $port_buffered $name] && $setup >= $cts(leaf_setup_guard)} {
                lappend targets $name
                dict set port_buffered $name 1
                puts $report [format "%d %s %.1f buffered, functional setup slack %.1f" $round $name $slack $setup]
            } elseif {$slack < $route(hold_margin)} {
                lappend left [list $name $slack [format "port register, functional setup slack %.1f" $setup]]
            }
        } elseif {$slack < $route(hold_margin)} {
            lappend left [list $name $slack "functional endpoint"]
        }
    }
    if {![llength $targets]} break
    foreach name $targets {
        set box [[sta::sta_to_db_inst [[get_pins $name] instance]] getBBox]
        insert_buffer -buffer_cell $cts(leaf_hold_buffer) -load_pins [get_pins $name] \
            -buffer_name shift_hold -net_name shift_hold_net \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        incr added
    }
    estimate_parasitics -global_routing
}
foreach item $left {
    lassign $item name slack reason
    puts $report [format "left %s %.1f (%s)" $name $slack $reason]
}
close $report
puts "shift_hold: $added buffers in shift mode, [llength $left] endpoints under $route(hold_margin) ps left"
legalize
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_shift.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $top_build/5_global_route.odb
puts "shift_hold: wrote $top_build/5_global_route.odb"
