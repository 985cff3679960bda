# Top libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dpc_lane/views"}]

# Read the physical views
if {[info exists read_physical] && $read_physical} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $lane_views/dpc_lane.lef
}

# Read the slow corner
# The kit's SIMPLE libraries give some arcs from output pins, which the
# timer drops with one warning each.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/$lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $lane_views/dpc_lane_slow.lib
puts "libraries: slow corner read, lane views from $lane_views"
