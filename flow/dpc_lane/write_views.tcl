# Lane hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {LANE_DB VIEW_CORNER VIEW_DIR} {
    if {![info exists ::env($name)]} {
        error "write_views: set $name (see lane-views in flow/vidalia_dpc/top.mk)"
    }
}
set lane_db $::env(LANE_DB)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Load the lane database
read_db $lane_db

# Load the corner's libraries
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags $corner]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/$lib
    }
}
source $platform/setRC.tcl
puts "write_views: $lane_db with the $corner corner"

# Strip the port drivers from the constraints
# write_timing_model adds the clock port's driving cell to every arc, which
# the top would then count twice, so the views are written without drivers.
set source_sdc [expr {[info exists ::env(LANE_SDC)] ? $::env(LANE_SDC) : "constraints/dpc_lane.func.sdc"}]
set input [open $source_sdc r]
set text [read $input]
close $input
set kept {}
set command {}
foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
    if {![regexp {^\s*set_driving_cell\M} $command]} { append kept $command }
    set command {}
}
set view_sdc $view_dir/dpc_lane.views.sdc
set output [open $view_sdc w]
puts -nonewline $output $kept
close $output
set has_tree [expr {[regexp {^(\d)_} [file tail $lane_db] -> stage] && $stage >= 4}]
if {$has_tree} {
    set ::clock_tree_built 1
}
read_sdc $view_sdc
puts "write_views: constraints read without drivers from $source_sdc"

# Annotate parasitics
# A routed lane is extracted here unless its hand-off parasitics are given.
# The platform has one rule set for every corner. Extraction alone leaves
# the timer without the wires, so the result is read back from SPEF.
set routed [expr {$has_tree && $stage >= 5}]
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
    read_spef $::env(LANE_SPEF)
} elseif {$routed} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $view_dir/dpc_lane_$corner.extracted.spef
    read_spef $view_dir/dpc_lane_$corner.extracted.spef
} else {
    estimate_parasitics -placement
}

# Propagate the clock from the tree stage on
if {$has_tree} {
    set_propagated_clock [all_clocks]
}

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -library_name dpc_lane_$corner -cell_name dpc_lane $view_dir/dpc_lane_$corner.lib
puts "write_views: wrote $view_dir/dpc_lane_$corner.lib"

# Give the cell the lane's outline as its area
# write_timing_model gives the sum of the cell areas (2,566.9 um2 in
# release 1.1, against an outline of 4,665.7 um2), which leaves out the
# space between the cells.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [exec python3 scripts/liberty_area.py $view_dir/dpc_lane_$corner.lib dpc_lane [format %.6f $outline]]

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/dpc_lane.lef
    puts "write_views: wrote $view_dir/dpc_lane.lef"
}
