# ECO top hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dpc_lane/views"}]
set corner $::env(VIEW_CORNER)
source flow/vidalia_dpc_eco/folders.tcl
set top_build $eco_build
set view_dir $top_build/handoff

read_db $top_build/6_final.odb

# Load the corner's libraries alone
# With several corners in one session every view would get the slow
# clock-to-output.
set tag [dict get {slow SS typical TT fast FF} $corner]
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
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $lane_views/dpc_lane_$corner.lib
puts "write_views: top with the $corner corner"

# Strip the port drivers from the constraints
# write_timing_model adds the clock port's driving cell to every arc, so
# the view is written without drivers.
set input [open constraints/vidalia_dpc.func.sdc r]
set kept {}
set command {}
foreach line [split [read $input] "\n"] {
    append command $line "\n"
    if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
    if {![regexp {^\s*set_driving_cell\M} $command]} { append kept $command }
    set command {}
}
close $input
set view_sdc $view_dir/vidalia_dpc.views.sdc
set output [open $view_sdc w]
puts -nonewline $output $kept
close $output

# Read the routed parasitics around the constraints
# The port budgets start from the routed mean arrival, and the timer drops
# later port loads until the parasitics are read again.
set spef $view_dir/vidalia_dpc_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name vidalia_dpc_$corner -cell_name vidalia_dpc $view_dir/vidalia_dpc_$corner.lib
puts "write_views: wrote $view_dir/vidalia_dpc_$corner.lib"

# Give the cell the top's outline as its area
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [exec python3 scripts/liberty_area.py $view_dir/vidalia_dpc_$corner.lib vidalia_dpc [format %.6f $outline]]

# Write the abstract once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/vidalia_dpc.lef
    puts "write_views: wrote $view_dir/vidalia_dpc.lef"
}
