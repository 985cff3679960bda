# Skew schedule of the flat design

# Scheduled clock groups
# Each row gives the group, the pattern of its member clock pins, the
# number of pins, the intended offset from the balanced latency in ps and
# the paths that the offset serves. The table memories are clocked early,
# so that their address pins meet hold without buffers and their read data
# gain the same time towards L3.
set schedule {
    {sram_clk u_sram*/u_ram/clk 8 -100.0
        "L1 row register and dpc_config to addr_in, ce_in, we_in and wd_in (hold gains the offset, setup gives it up); rd_out to L3 through the group-count select (setup gains the offset, hold gives it up)"}
}
set offset_tolerance 20.0
set offset_limit 150.0

if {[info exists ::schedule_only]} {
    return
}

set flat_read_only 1
set check skew_schedule
source [file join [file dirname [info script]] flat_timing.tcl]
set table_file [setting SCHEDULE_CSV build/handoff/skew_schedule.csv]

if {[catch {
    flat_read slow func

    # Propagate every clock, so that an unbuilt tree cannot read as zero
    set_propagated_clock [all_clocks]

    # Measure the late latency of every clk_core sink
    set latency {}
    set flops {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            abandon "no clk_core arrival at $name"
        }
        dict set latency $name $arrival
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flops $arrival
        }
    }
    if {![llength $flops]} {
        abandon "clk_core reaches no flop"
    }
    set balanced [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "%s: balanced latency %.1f ps, the mean over %d clk_core flops" \
        $check $balanced [llength $flops]]
    puts [format "FIGURE balanced_latency_ps %.1f" $balanced]

    # Judge each group and its pins
    set rows [list "group,members,pins,intended_offset_ps,achieved_offset_ps,achieved_min_ps,achieved_max_ps,balanced_latency_ps,paths"]
    foreach group $schedule {
        lassign $group group_name pattern expected intended paths
        set offsets {}
        foreach name [lsort -dictionary [dict keys $latency]] {
            if {![string match $pattern $name]} continue
            set offset [expr {[dict get $latency $name] - $balanced}]
            lappend offsets $offset
            set ok [expr {abs($offset - $intended) <= $offset_tolerance && abs($offset) <= $offset_limit}]
            judge $group_name/$name $ok [format "offset %.1f ps (intended %.1f within %.0f, at most %.0f from balanced)" \
                $offset $intended $offset_tolerance $offset_limit]
        }
        judge $group_name/pins [expr {[llength $offsets] == $expected}] \
            "[llength $offsets] clock pins match $pattern (expected $expected)"
        if {![llength $offsets]} {
            set offsets {nan}
            set achieved nan
        } else {
            set achieved [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        }
        puts [format "FIGURE skew_schedule_%s_offset_ps %.1f" $group_name $achieved]
        lappend rows [format "%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f,\"%s\"" $group_name $pattern \
            [llength $offsets] $intended $achieved [tcl::mathfunc::min {*}$offsets] \
            [tcl::mathfunc::max {*}$offsets] $balanced $paths]
    }

    # Write the hand-off table
    file mkdir [file dirname $table_file]
    set stream [open $table_file w]
    puts $stream [join $rows "\n"]
    close $stream
    puts "$check: wrote $table_file"
    foreach row $rows {
        puts "$check: $row"
    }
} message]} {
    abandon "the run stopped: $message"
}

puts [format "%s: SUMMARY %s, %d misses over %d groups" \
    $check [expr {$misses ? "FAIL" : "PASS"}] $misses [llength $schedule]]
exit [expr {$misses ? 1 : 0}]
