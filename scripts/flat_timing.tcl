# Flat timing of the top and its lanes

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Record a result
set ::misses 0
proc judge {name ok text} {
    if {!$ok} {
        incr ::misses
    }
    puts [format "%s: %s %s %s" $::check [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    return $ok
}

# Stop on anything that cannot be measured
proc abandon {reason} {
    puts "$::check: FAIL $reason"
    puts "$::check: SUMMARY FAIL, the check could not run"
    exit 1
}

proc need_file {path what} {
    if {![file readable $path] || [file size $path] == 0} {
        abandon "$what $path is missing or empty"
    }
    puts "$::check: read $what $path"
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Copy a sequential library without the clock gates' condition
# The kit's clock gate arcs carry "when : (ENA) + (!ENA * SE)", and with
# scan_en held at 1 the timer launches nothing from the registers behind a
# gate, so shift mode reads the cells from a copy without that condition.
proc ungated_copy {path} {
    set folder [setting UNGATED_LIBERTY build/own-checks/liberty]
    file mkdir $folder
    set copy [file join $folder [file tail $path]]
    set input [open $path]
    set text [read $input]
    close $input
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
        abandon "no clock gate condition found in $path"
    }
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    puts "$::check: copied [file tail $path] without its $count clock gate conditions"
    return $copy
}

# Read both levels as one flat design
# The lane netlist is linked under every u_laneN of the top, and each copy
# gets the lane parasitics under its own instance path. With the tree
# built, the SDC propagates every clock, so that port budgets follow the
# mean arrival at the port registers.
proc flat_read {corner mode {constrained 1}} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set top_netlist [setting TOP_NETLIST build/signoff/vidalia_dpc/layout/final.v]
    set lane_netlist [setting LANE_NETLIST build/signoff/dpc_lane/layout/final.v]
    set corner_name [dict get {slow SS typical TT fast FF} $corner]
    set top_spef [setting TOP_SPEF build/signoff/vidalia_dpc/parasitics/$corner_name.spef]
    set lane_spef [setting LANE_SPEF build/signoff/dpc_lane/parasitics/$corner_name.spef]
    set sdc [setting FLAT_SDC constraints/vidalia_dpc.$mode.sdc]
    set tree [setting CLOCK_TREE_BUILT 1]

    # Check the inputs
    puts "$::check: corner $corner ($corner_name, [dict get {slow max typical nominal fast min} $corner] RC), mode $mode"
    foreach {path what} [list $top_netlist "top netlist" $lane_netlist "lane netlist" \
            $top_spef "top parasitics" $lane_spef "lane parasitics" $sdc "constraints"] {
        need_file $path $what
    }

    # Read the cells and the table memory
    suppress_msg 1212
    set libraries 0
    foreach vt {LVT RVT SLVT} {
        foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            set path $kit/asap7sc7p5t_[format $part $vt $corner_name]
            if {![file readable $path]} {
                abandon "Liberty $path is missing"
            }
            if {$mode eq "shift" && [string match *_SEQ_* $path]} {
                set path [ungated_copy $path]
            }
            read_liberty $path
            incr libraries
        }
    }
    need_file $kit/fakeram_256x128.lib "memory Liberty"
    read_liberty $kit/fakeram_256x128.lib
    puts "$::check: read $libraries cell libraries at $corner_name"

    # Link the top with every lane
    read_verilog $lane_netlist
    read_verilog $top_netlist
    if {![link_design -no_black_boxes vidalia_dpc]} {
        abandon "vidalia_dpc does not link with the lane netlist"
    }
    set lanes [get_cells -quiet u_lane*]
    if {[llength $lanes] != 8} {
        abandon "the top has [llength $lanes] lane instances, not 8"
    }
    set instances [llength [get_cells -hierarchical *]]
    puts "$::check: linked vidalia_dpc with [llength $lanes] lanes, $instances instances"

    # Annotate each level
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }
    set missing [flat_unannotated]
    if {$missing > 0} {
        abandon "$missing nets have no parasitics; the SPEF files do not fit the netlists"
    }
    puts "$::check: every loaded net carries parasitics"

    # Read the mode's constraints
    if {!$constrained} {
        return $corner_name
    }
    set ::clock_tree_built $tree
    if {!$tree} {
        puts "$::check: note: clocks are ideal, because no tree is built yet"
    }
    read_sdc $sdc
    return $corner_name
}

# Count the loaded nets that the parasitics left out
# Unread ports (the ignored AXI address bits) drive nothing and need none.
proc flat_unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        abandon "report_parasitic_annotation gave no count"
    }
    set missing {}
    foreach line [lrange [split $report "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
        lappend missing $name
    }
    if {[llength $missing]} {
        puts "$::check: unannotated: [lrange $missing 0 9]"
    }
    return [llength $missing]
}

if {[info exists ::flat_read_only]} {
    return
}

set check flat_timing
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
if {$corner ni {slow fast} || $mode ni {func shift}} {
    abandon "FLAT_CORNER must be slow or fast and FLAT_MODE func or shift"
}

if {[catch {
    set corner_name [flat_read $corner $mode]

    # Judge setup and hold
    foreach side {max min} check_name {setup hold} {
        set worst [ps [sta::worst_slack_cmd $side]]
        set total [ps [sta::total_negative_slack_cmd $side]]
        if {$worst > 1e6} {
            abandon "no $check_name path is timed in mode $mode"
        }
        judge $check_name/$mode/$corner [expr {$worst >= 0}] \
            [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
        puts [format "FIGURE flat_%s_wns_%s_%s_ps %.1f" $check_name $mode $corner $worst]
        puts [format "FIGURE flat_%s_tns_%s_%s_ps %.1f" $check_name $mode $corner $total]
        if {$worst < 0} {
            report_checks -path_delay $side -group_path_count 3 -format end
            report_checks -path_delay $side -fields {slew cap} -digits 1
        }
    }
} message]} {
    abandon "the run stopped: $message"
}

puts [format "%s: SUMMARY %s, %d misses in mode %s at the %s corner" \
    $check [expr {$misses ? "FAIL" : "PASS"}] $misses $mode $corner]
exit [expr {$misses ? 1 : 0}]
