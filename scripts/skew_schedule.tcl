# Skew schedule of the flat design

# Scheduled clock groups
# Each group gives its name, the pattern of its member clock pins, the
# number of pins, the intended offset from the balanced latency in ps and
# the paths that the offset serves. The table memories are clocked early,
# so that their input pins meet hold without buffers and their read data
# gain the same time towards L3.
set schedule {
    {sram_clk u_sram*/u_ram/clk 8 -100.0
        "L1 row register to addr_in, dpc_config to ce_in and we_in, and the AXI staging register to wd_in, which give up the offset in setup and gain it in hold. rd_out to the L3 table_rows registers through the group-count select, which gains the offset in setup and gives it up in hold."}
}
set offset_tolerance 20.0
set offset_limit 150.0

if {[info exists ::schedule_only]} {
    return
}

set flat_read_only 1
set check skew_schedule
source [file join [file dirname [info script]] flat_timing.tcl]
set corner [setting SCHEDULE_CORNER slow]
if {$corner ni {slow fast}} {
    abandon "SCHEDULE_CORNER must be slow or fast"
}
set fast_file [setting SCHEDULE_FAST build/own-checks/skew_schedule_FF.csv]
set fields {latency_ps min_ps max_ps skew_ps offset_ps in_setup_ps in_hold_ps out_setup_ps out_hold_ps}

# Format a figure, or leave the field empty
proc figure {row name} {
    if {![dict exists $row $name]} {
        return ""
    }
    return [format %.1f [dict get $row $name]]
}

# Find the worst path of one side
# Returns the slack in ps and the path's start and end pins.
proc worst_path {side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        return {}
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        return {}
    }
    return [list $slack "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"]
}

if {[catch {
    set corner_name [flat_read $corner func]

    # Propagate every clock, so that an unbuilt tree cannot read as zero
    set_propagated_clock [all_clocks]

    # Measure the late latency of every register clock pin
    set latency {}
    set memories {}
    set groups {clk_core {} clk_cfg {}}
    foreach clock {clk_core clk_cfg} {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival <= 0} {
                abandon "the $clock arrival at $name is $arrival, not a positive number"
            }
            dict set latency $name $arrival
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend memories $name
            } else {
                dict lappend groups $clock $arrival
            }
        }
    }

    # Summarize the balanced groups
    set rows {}
    dict for {clock arrivals} $groups {
        if {![llength $arrivals]} {
            abandon "$clock reaches no flop"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        dict set rows $clock [dict create group $clock pins [llength $arrivals] latency_ps $mean \
            min_ps $low max_ps $high skew_ps [expr {$high - $low}]]
        puts [format "%s: %s at %s: mean %.1f ps, %.1f to %.1f ps over %d flops" \
            $check $clock $corner_name $mean $low $high [llength $arrivals]]
        puts [format "FIGURE skew_schedule_%s_%s_mean_ps %.1f" $clock $corner_name $mean]
        puts [format "FIGURE skew_schedule_%s_%s_skew_ps %.1f" $clock $corner_name [expr {$high - $low}]]
    }
    set balanced [dict get $rows clk_core latency_ps]
    puts [format "FIGURE balanced_latency_%s_ps %.1f" $corner_name $balanced]

    # Measure each scheduled pin and the paths it serves
    # The memory's own pins are both ends of its paths, so the worst path
    # into its inputs and the worst path out of its clock pin are taken.
    foreach group $schedule {
        lassign $group group_name pattern expected intended paths
        set members [lsort -dictionary [lsearch -all -inline -glob [dict keys $latency] $pattern]]
        foreach name $members {
            set instance [file dirname $name]
            set inputs [get_pins -quiet "$instance/addr_in* $instance/ce_in $instance/we_in $instance/wd_in*"]
            if {[llength $inputs] == 0} {
                abandon "$instance has no input pins to time"
            }
            set row [dict create group $group_name members $name paths $paths pins 1 latency_ps [dict get $latency $name] \
                offset_ps [expr {[dict get $latency $name] - $balanced}] \
                intended_ps [expr {$balanced + $intended}]]
            foreach side {in out} query [list [list -to $inputs] [list -from [get_pins $name]]] {
                foreach path_side {max min} kind {setup hold} {
                    set worst [worst_path $path_side {*}$query]
                    if {![llength $worst]} {
                        abandon "no $kind path $side of $instance is timed"
                    }
                    dict set row ${side}_${kind}_ps [lindex $worst 0]
                    dict set row ${side}_${kind}_path [lindex $worst 1]
                }
            }
            dict set rows $name $row
            puts [format "%s: %s at %s: latency %.1f ps, offset %.1f ps, into it setup %.1f and hold %.1f ps, out of it setup %.1f and hold %.1f ps" \
                $check $name $corner_name [dict get $row latency_ps] [dict get $row offset_ps] \
                [dict get $row in_setup_ps] [dict get $row in_hold_ps] \
                [dict get $row out_setup_ps] [dict get $row out_hold_ps]]
        }
        judge $group_name/pins [expr {[llength $members] == $expected}] \
            "[llength $members] clock pins match $pattern at $corner_name (expected $expected)"
    }

    # Keep the fast corner for the slow session
    if {$corner eq "fast"} {
        file mkdir [file dirname $fast_file]
        set stream [open $fast_file w]
        puts $stream [join [concat row $fields] ,]
        dict for {name row} $rows {
            set line [list $name]
            foreach field $fields {
                lappend line [figure $row $field]
            }
            puts $stream [join $line ,]
        }
        close $stream
        puts "$check: wrote $fast_file for the slow session"
        puts [format "%s: SUMMARY %s, fast corner measured, %d misses" \
            $check [expr {$misses ? "FAIL" : "PASS"}] $misses]
        exit [expr {$misses ? 1 : 0}]
    }

    # Judge each scheduled pin at the slow corner
    foreach group $schedule {
        lassign $group group_name pattern expected intended
        set offsets {}
        dict for {name row} $rows {
            if {![dict exists $row group] || [dict get $row group] ne $group_name} continue
            set offset [dict get $row offset_ps]
            lappend offsets $offset
            set ok [expr {abs($offset - $intended) <= $offset_tolerance && abs($offset) <= $offset_limit}]
            dict set rows $name result [expr {$ok ? "PASS" : "FAIL"}]
            judge $group_name/$name $ok [format "offset %.1f ps (intended %.1f within %.0f, at most %.0f from balanced)" \
                $offset $intended $offset_tolerance $offset_limit]
            puts [format "FIGURE skew_schedule_%s_offset_ps %.1f" [lindex [split $name /] 0] $offset]
        }
        if {[llength $offsets]} {
            puts [format "FIGURE skew_schedule_%s_offset_ps %.1f" $group_name \
                [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
        }
    }

    # Read the fast corner
    # Every row of the slow session needs its fast figures, and a file
    # older than the top netlist belongs to another build.
    if {![file readable $fast_file]} {
        abandon "fast corner figures $fast_file are missing; run with SCHEDULE_CORNER=fast first"
    }
    if {[file mtime $fast_file] < [file mtime [setting TOP_NETLIST build/signoff/vidalia_dpc/layout/final.v]]} {
        abandon "fast corner figures $fast_file are older than the top netlist"
    }
    set stream [open $fast_file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[lindex $lines 0] ne [join [concat row $fields] ,]} {
        abandon "$fast_file does not start with the expected header"
    }
    set fast {}
    foreach line [lrange $lines 1 end] {
        set values [split $line ,]
        if {[llength $values] != [llength $fields] + 1} {
            abandon "unparsed line in $fast_file: $line"
        }
        set row {}
        foreach field $fields value [lrange $values 1 end] {
            if {$value eq ""} continue
            if {![string is double -strict $value]} {
                abandon "unparsed figure in $fast_file: $line"
            }
            dict set row $field $value
        }
        dict set fast [lindex $values 0] $row
    }
    set unmatched {}
    foreach name [lsort -unique [concat [dict keys $rows] [dict keys $fast]]] {
        if {!([dict exists $rows $name] && [dict exists $fast $name])} {
            lappend unmatched $name
        }
    }
    judge fast_corner [expr {![llength $unmatched]}] \
        "[dict size $fast] rows read from $fast_file, unmatched: [expr {[llength $unmatched] ? $unmatched : "none"}]"

    # Write the hand-off table
    set columns {group members pins intended_ss_ps latency_ss_ps min_ss_ps max_ss_ps skew_ss_ps
        offset_ss_ps result latency_ff_ps min_ff_ps max_ff_ps skew_ff_ps offset_ff_ps
        in_setup_ss_ps in_hold_ss_ps out_setup_ss_ps out_hold_ss_ps
        in_setup_ff_ps in_hold_ff_ps out_setup_ff_ps out_hold_ff_ps
        in_setup_path_ss in_hold_path_ss out_setup_path_ss out_hold_path_ss paths}
    set table [list [join $columns ,]]
    set order {clk_core clk_cfg}
    foreach name [lsort -dictionary [dict keys $rows]] {
        if {$name ni $order} {
            lappend order $name
        }
    }
    dict set rows clk_core members "every clk_core flop, the balanced latency"
    dict set rows clk_cfg members "every clk_cfg flop"
    foreach name $order {
        set slow_row [dict get $rows $name]
        set fast_row [expr {[dict exists $fast $name] ? [dict get $fast $name] : {}}]
        set line {}
        foreach column $columns {
            if {[regexp {^(.*)_(ss|ff)_ps$} $column -> field which]} {
                set source [expr {$which eq "ss" ? $slow_row : $fast_row}]
                lappend line [figure $source ${field}_ps]
            } elseif {[regexp {^(.*)_path_ss$} $column -> field]} {
                lappend line [expr {[dict exists $slow_row ${field}_path] ? [dict get $slow_row ${field}_path] : ""}]
            } elseif {$column eq "paths" || $column eq "members"} {
                lappend line "\"[expr {[dict exists $slow_row $column] ? [dict get $slow_row $column] : ""}]\""
            } else {
                lappend line [expr {[dict exists $slow_row $column] ? [dict get $slow_row $column] : ""}]
            }
        }
        lappend table [join $line ,]
        dict set rows $name fast $fast_row
    }
    set table_file [setting SCHEDULE_CSV build/handoff/skew_schedule.csv]
    file mkdir [file dirname $table_file]
    set stream [open $table_file w]
    puts $stream [join $table "\n"]
    close $stream
    puts "$check: wrote $table_file"
    foreach line $table {
        puts "$check: $line"
    }

    # Write the table for the documents
    set run [setting SCHEDULE_RUN ""]
    if {$run eq ""} {
        set netlist [setting TOP_NETLIST build/signoff/vidalia_dpc/layout/final.v]
        set run "$netlist of [clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M}]"
    }
    set rst_file [setting SCHEDULE_RST build/handoff/skew_schedule.rst]
    file mkdir [file dirname $rst_file]
    set stream [open $rst_file w]
    puts $stream ".. Generated by scripts/skew_schedule.tcl from $run. Do not edit."
    puts $stream ""
    puts $stream "Skew schedule"
    puts $stream "============="
    puts $stream ""
    puts $stream "This table was generated by scripts/skew_schedule.tcl from $run."
    puts $stream "Latency is the late arrival of the rising edge at the clock pin,"
    puts $stream "measured flat from the clock port with the derates of the functional"
    puts $stream "constraints. The schedule is judged at SS, and the FF figures are for"
    puts $stream "information. The balanced latency is the mean over the clk_core flops."
    if {$misses} {
        puts $stream ""
        puts $stream "This run failed the schedule with $misses misses, so the table is incomplete or off its intent."
    }
    puts $stream ""
    puts $stream "Clock groups"
    puts $stream "------------"
    puts $stream ""
    puts $stream ".. list-table::"
    puts $stream "   :header-rows: 1"
    puts $stream ""
    set headings {Group Members Pins "Intended SS (ps)" "Latency SS (ps)" "Min SS (ps)" "Max SS (ps)"
        "Skew or offset SS (ps)" Result "Latency FF (ps)" "Skew or offset FF (ps)"}
    puts $stream "   * - [join $headings "\n     - "]"
    foreach name $order {
        set row [dict get $rows $name]
        set fast_row [dict get $row fast]
        if {[dict exists $row skew_ps]} {
            set spread [figure $row skew_ps]
            set fast_spread [figure $fast_row skew_ps]
            set low [figure $row min_ps]
            set high [figure $row max_ps]
        } else {
            set spread [figure $row offset_ps]
            set fast_spread [figure $fast_row offset_ps]
            set low ""
            set high ""
        }
        set cells [list [dict get $row group] "``[dict get $row members]``" [dict get $row pins] \
            [figure $row intended_ps] [figure $row latency_ps] $low $high $spread \
            [expr {[dict exists $row result] ? [dict get $row result] : ""}] \
            [figure $fast_row latency_ps] $fast_spread]
        if {[dict get $row group] in {clk_core clk_cfg}} {
            lset cells 1 [dict get $row members]
        }
        puts $stream "   * - [join $cells "\n     - "]"
    }
    puts $stream ""
    puts $stream "Paths served by the memory clocks (estimates)"
    puts $stream "---------------------------------------------"
    puts $stream ""
    puts $stream "Each memory clock serves the paths into its input pins (addr_in from the"
    puts $stream "L1 row register, ce_in and we_in from dpc_config, wd_in from the AXI"
    puts $stream "staging register) and the paths from its rd_out to the L3 table_rows"
    puts $stream "registers of its lane. Each figure is the worst slack of that side. The"
    puts $stream "memory has only a typical timing view, so every slack in this table is an"
    puts $stream "estimate."
    puts $stream ""
    puts $stream ".. list-table::"
    puts $stream "   :header-rows: 1"
    puts $stream ""
    set headings {"Memory clock pin" "Into setup SS (ps)" "Into hold SS (ps)" "Out setup SS (ps)"
        "Out hold SS (ps)" "Into setup FF (ps)" "Into hold FF (ps)" "Out setup FF (ps)" "Out hold FF (ps)"}
    puts $stream "   * - [join $headings "\n     - "]"
    foreach name $order {
        set row [dict get $rows $name]
        if {![dict exists $row in_setup_ps]} continue
        set cells [list "``$name``"]
        foreach source [list $row [dict get $row fast]] {
            foreach field {in_setup_ps in_hold_ps out_setup_ps out_hold_ps} {
                lappend cells [figure $source $field]
            }
        }
        puts $stream "   * - [join $cells "\n     - "]"
    }
    close $stream
    puts "$check: wrote $rst_file"
} message]} {
    abandon "the run stopped: $message"
}

puts [format "%s: SUMMARY %s, %d misses over %d groups" \
    $check [expr {$misses ? "FAIL" : "PASS"}] $misses [llength $schedule]]
exit [expr {$misses ? 1 : 0}]
