# Vidalia-DPC top port timing after routing

set top_build build/vidalia_dpc
set report_dir $top_build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dpc_lane/views"}]
set corner $::env(PORT_CORNER)
if {$corner ni {SS FF}} { error "port_report: PORT_CORNER must be SS or FF" }

# Load the routed top at one corner
# One corner a session, and the constraints after the parasitics, as
# sign-off reads them.
read_db $top_build/5_route.odb
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/$lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $lane_views/dpc_lane_[dict get {SS slow FF fast} $corner].lib
source $platform/setRC.tcl

# Extract the routed wires and read them back
# Extraction alone leaves the timer without the wires. The constraints are
# read once the wires are in, and the wires once more after them, as
# sign-off does: once the constraints have asked for a clock arrival, the
# timer keeps each net's reduced model, which a later port load would not
# reach. Nothing is written to the database after extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $report_dir/5_route_ports.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Report the worst port path of the corner
if {$corner eq "SS"} {
    set label "setup at the DAC outputs"
    set paths [find_timing_paths -to [get_ports {dac_sel[*] dac_bin[*]}] -path_delay max -group_path_count 1]
} else {
    set label "hold from the sample inputs"
    set paths [find_timing_paths -from [get_ports {smp_data[*] smp_valid}] -path_delay min -group_path_count 1]
}
if {![llength $paths]} { error "port_report: no path for $label" }
set path [lindex $paths 0]
set line [format "func %s %s: %.1f ps at %s" $corner $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
puts "port_report: $line"
set channel [open $report_dir/5_route_ports.txt a]
puts $channel $line
close $channel
