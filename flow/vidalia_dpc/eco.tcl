# Vidalia-DPC top timing ECO on the routed database

set top_build build/vidalia_dpc
set report_dir $top_build/reports
set eco_dir $top_build/eco
file mkdir $report_dir $eco_dir

read_db $top_build/5_route.odb
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc/tree_report.tcl
source $platform/setRC.tcl
set lane_flops [lindex [exec awk {$1 == "chain" && NF == 8 {sum += $5} END {print sum}} $scan(lane_report)] 0]

# Extract the routed wires and read them for both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/5_route.spef
}

# Time against the routed tree
# scan_en stays free, so that shift paths into the scan inputs are repaired
# for hold as well.
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/5_route.spef
}
report_worst_slack -max
report_worst_slack -min

# Record each net's pins
# A net whose pins change or move loses its wires, and only those nets
# are routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set signature {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend signature [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $signature]
    }
    return $pins
}
set before [net_pins]

# Repair hold, then setup
# The database is taken before fill, so new cells find room next to their
# loads.
set eco(hold_margin) 5
set eco(setup_margin) 0
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
global_route -start_incremental
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
detailed_placement -max_displacement {110 110}

# Drop the wires of every net that changed
set after [net_pins]
set changed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental

# Route the changed nets
set_thread_count $route(threads)
detailed_route \
    -output_drc $report_dir/5_eco_drc.rpt \
    -droute_end_iter $route(end_iteration) \
    -verbose 1

write_db $top_build/5_eco.odb
puts "eco: wrote $top_build/5_eco.odb"
