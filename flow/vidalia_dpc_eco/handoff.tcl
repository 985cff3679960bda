# ECO top hand-off netlist, parasitics and final timing

source flow/vidalia_dpc_eco/folders.tcl
set top_build $eco_build
set handoff $top_build/handoff
set report_dir $top_build/reports
file mkdir $handoff

read_db $top_build/6_final.odb
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc/tree_report.tcl
set lane_flops [lindex [exec awk {$1 == "chain" && NF == 8 {sum += $5} END {print sum}} $scan(lane_report)] 0]

# Write the netlist without fill and taps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $handoff/vidalia_dpc.v
puts "handoff: wrote $handoff/vidalia_dpc.v"

# Extract the routed wires
# The platform has one rule set, so the slow and fast files hold the same
# extraction. The corners differ in their cells only.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $handoff/vidalia_dpc_$corner.spef
    puts "handoff: wrote $handoff/vidalia_dpc_$corner.spef"
}

# Time the final layout in functional mode
# The parasitics are read before the constraints, so that the port budgets
# start from the routed mean arrival, and again after them, because the
# timer drops the port loads of a later set_load until then.
foreach corner {slow fast} {
    read_spef -corner $corner $handoff/vidalia_dpc_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $handoff/vidalia_dpc_$corner.spef
}
tree_report $report_dir/6_final.rpt $lane_views/dpc_lane_slow.latency $lane_flops $cts(sram_offset)
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_dir/6_final_paths.txt
