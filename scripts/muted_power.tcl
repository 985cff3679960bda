# Muted and full-load power of the flat design

set flat_read_only 1
set check muted_power
source [file join [file dirname [info script]] flat_timing.tcl]
set ratio_limit 15.0
set corner [setting POWER_CORNER slow]
set work [setting POWER_WORK build/own-checks/power]

# Standard-cell power of one window, in W
# Each line of the activity file gives a density in transitions per second,
# a duty and the pins and nets that share them. Every pin of a net takes
# the net's activity. report_power gives the groups of the
# design, and macros and pads are taken off the total, so the table
# memories do not count.
proc window_power {activity_file} {
    set stream [open $activity_file]
    set listed 0
    set found 0
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 0]]} {
            abandon "cannot read the line '[string range $line 0 80]' of $activity_file"
        }
        lassign $line density duty names
        incr listed [llength $names]
        set pins [get_pins -quiet $names]
        foreach net [get_nets -quiet $names] {
            lappend pins {*}[get_pins -quiet -of_objects $net]
        }
        foreach pin $pins {
            sta::set_power_pin_activity $pin $density $duty
        }
        incr found [llength $pins]
    }
    close $stream
    puts "$::check: $activity_file names $listed pins and nets, which set $found pins"
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    set total 0
    set unannotated 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
            incr total $count
            if {$origin eq "unannotated"} {
                set unannotated $count
            }
        }
    }
    if {$total == 0} {
        abandon "report_activity_annotation gave no count"
    }
    set share [expr {100.0 * ($total - $unannotated) / $total}]
    puts [format "%s: %.1f%% of %d pins carry the workload's activity" $::check $share $total]
    if {$share < 95.0} {
        abandon "only [format %.1f $share]% of the pins carry the workload's activity"
    }
    sta::redirect_string_begin
    report_power -digits 6
    set report [sta::redirect_string_end]
    puts [string trimright $report]
    set groups {}
    foreach line [split $report "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
                -> group internal switching leakage total]} {
            if {![string is double -strict $total]} {
                abandon "report_power gave '$total' for $group"
            }
            dict set groups $group $total
        }
    }
    foreach group {Macro Pad Total} {
        if {![dict exists $groups $group]} {
            abandon "report_power has no $group line"
        }
    }
    return [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
}

if {[catch {
    foreach window {load mute} {
        need_file $work/$window.activity "$window window activity"
    }

    # Read the flat design without clocks
    # Every activity, clock pins included, comes from the simulation. With
    # the SDC's clocks, the timer would run the gated branches at the full
    # clock rate while the workload has them stopped.
    flat_read $corner func 0
    set sdc [setting FLAT_SDC constraints/vidalia_dpc.func.sdc]
    set stream [open $sdc]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^set_(load|driving_cell) } $line]} {
            eval $line
        }
    }
    close $stream
    puts "$check: port drivers and loads taken from $sdc"

    # Measure each window
    set load [window_power $work/load.activity]
    set mute [window_power $work/mute.activity]
    if {$load <= 0} {
        abandon "the full-load window shows no standard-cell power"
    }
    set ratio [expr {100.0 * $mute / $load}]
    puts [format "%s: standard-cell power at %s, full load %.4f mW, muted %.4f mW" $check $corner \
        [expr {$load * 1e3}] [expr {$mute * 1e3}]]
    judge ratio [expr {$ratio <= $ratio_limit}] [format "muted %.2f%% of full load (at most %.0f%%)" $ratio $ratio_limit]
    puts [format "FIGURE muted_power_pct %.2f" $ratio]
    puts [format "FIGURE load_cell_power_mw %.4f" [expr {$load * 1e3}]]
    puts [format "FIGURE muted_cell_power_mw %.4f" [expr {$mute * 1e3}]]
} message]} {
    abandon "the run stopped: $message"
}

puts [format "%s: SUMMARY %s, %d misses" $check [expr {$misses ? "FAIL" : "PASS"}] $misses]
exit [expr {$misses ? 1 : 0}]
