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

# Sequential cells for shift mode
# The clock gate's arcs from CLK to GCLK hold only when ENA or SE is 1, and
# OpenSTA passes no edge through a gate whose SE is held at 1, so in shift
# mode every gated register would go untimed. A stage that times shift mode
# sets seq_library_dir, and reads the sequential cells from a run-time copy
# there without that condition.
proc seq_library {vt tag} {
    set name asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    set kit $::platform/lib/NLDM/$name
    if {![info exists ::seq_library_dir]} { return $kit }
    file mkdir $::seq_library_dir
    set channel [open $kit]
    set text [read $channel]
    close $channel
    set kept [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text ""]
    if {$kept eq $text} { error "corners: no clock gate condition found in $name" }
    set copy $::seq_library_dir/$name
    set channel [open $copy w]
    puts -nonewline $channel $kept
    close $channel
    return $copy
}

foreach vt {LVT RVT SLVT} {
    foreach {corner tag} {slow SS fast FF} {
        foreach lib [list \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            [seq_library $vt $tag] \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib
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
