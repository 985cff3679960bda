# Top timing views, slow and fast

set platform $::env(FLOW_HOME)/platforms/asap7
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dpc_lane/views"}]

# Read both corners in every flavour
# The slow corner times setup and the fast corner hold. The table memory
# has one typical view, which serves both corners under its own derate.
# Some fast-corner cells carry arcs that the slow corner lacks, which the
# timer reports once each and then ignores.
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach vt {LVT RVT SLVT} {
    foreach {corner tag} {slow SS fast FF} {
        foreach lib [list \
            asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $platform/lib/NLDM/$lib
        }
    }
}
foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $lane_views/dpc_lane_$corner.lib
}
puts "corners: slow and fast read, lane views from $lane_views"

# Keep repair off the barred cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}]
