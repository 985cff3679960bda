# Clock insertion and skew of the flat design

set flat_read_only 1
set schedule_only 1
set check clock_insertion
set here [file dirname [info script]]
source [file join $here flat_timing.tcl]
source [file join $here skew_schedule.tcl]
set insertion_limit 600.0
set skew_limit 100.0

if {[catch {
    flat_read slow func

    # Propagate every clock, so that an unbuilt tree cannot read as zero
    set_propagated_clock [all_clocks]

    # Measure every sink of both functional clocks
    # Latency is the late arrival of the rising edge at the clock pin, from
    # the port through the root mux and gates, with the late derate.
    set worst {0 none}
    set core {}
    foreach clock {clk_core clk_cfg} {
        set pins [all_registers -clock $clock -edge_triggered -clock_pins]
        set macros 0
        foreach pin $pins {
            set name [get_full_name $pin]
            set arrival [get_property $pin arrival_max_rise]
            # An unclocked pin reads 0, which must not pass as a short tree
            if {![string is double -strict $arrival] || $arrival <= 0} {
                abandon "no $clock arrival at $name"
            }
            if {$arrival > [lindex $worst 0]} {
                set worst [list $arrival $name]
            }
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr macros
                continue
            }
            if {$clock ne "clk_core"} continue
            set scheduled 0
            foreach group $schedule {
                if {[string match [lindex $group 1] $name]} {
                    set scheduled 1
                }
            }
            if {!$scheduled} {
                dict set core $name $arrival
            }
        }
        puts "$check: $clock reaches [llength $pins] clock pins, $macros of them on memories"
    }

    # Judge the insertion delay
    lassign $worst insertion at
    judge insertion [expr {$insertion <= $insertion_limit}] \
        [format "%.1f ps (at most %.0f) at %s" $insertion $insertion_limit $at]
    puts [format "FIGURE clock_insertion_max_ps %.1f" $insertion]

    # Judge the skew outside the scheduled groups
    if {![dict size $core]} {
        abandon "clk_core reaches no flop outside the scheduled groups"
    }
    set early {}
    set late {}
    dict for {name arrival} $core {
        if {$early eq "" || $arrival < [lindex $early 0]} {
            set early [list $arrival $name]
        }
        if {$late eq "" || $arrival > [lindex $late 0]} {
            set late [list $arrival $name]
        }
    }
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    judge skew/clk_core [expr {$skew <= $skew_limit}] \
        [format "%.1f ps (at most %.0f) over %d flops, %.1f ps at %s to %.1f ps at %s" \
            $skew $skew_limit [dict size $core] [lindex $early 0] [lindex $early 1] \
            [lindex $late 0] [lindex $late 1]]
    puts [format "FIGURE clock_skew_core_ps %.1f" $skew]
} message]} {
    abandon "the run stopped: $message"
}

puts [format "%s: SUMMARY %s, %d misses" $check [expr {$misses ? "FAIL" : "PASS"}] $misses]
exit [expr {$misses ? 1 : 0}]
