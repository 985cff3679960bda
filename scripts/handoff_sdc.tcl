# Hand-off constraints with plain port delays

set flat_read_only 1
if {![info exists check]} {
    set check handoff_sdc
}
source [file join [file dirname [info script]] flat_timing.tcl]

# Read the kit, the memory and the lane view of one corner
# Sign-off reads the SEQ cells without the clock gates' condition in both
# modes, so these sessions do the same to time as it does.
proc handoff_libraries {corner} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set corner_name [dict get {slow SS typical TT fast FF} $corner]
    suppress_msg 1212
    set paths {}
    foreach vt {RVT LVT SLVT} {
        foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            set path $kit/asap7sc7p5t_[format $part $vt $corner_name]
            if {![file readable $path]} {
                abandon "Liberty $path is missing"
            }
            if {[string match *_SEQ_* $path]} {
                set path [ungated_copy $path]
            }
            lappend paths $path
        }
    }
    lappend paths $kit/fakeram_256x128.lib
    lappend paths [setting LANE_VIEW build/dpc_lane/views/dpc_lane_$corner.lib]
    foreach path $paths {
        if {![file readable $path] || [file size $path] == 0} {
            abandon "Liberty $path is missing or empty"
        }
        read_liberty $path
    }
    puts "$::check: read [llength $paths] libraries at $corner_name, lane view [file tail [lindex $paths end]]"
    return $corner_name
}

# Annotate the top from its SPEF
# The database keeps the flat names with a plain slash, so openroad must
# read them with the SPEF's own divider. The Verilog netlist escapes that
# slash, and sta matches the names without the change.
proc handoff_parasitics {spef} {
    if {[info commands ::ord::get_db] eq ""} {
        read_spef $spef
        return
    }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Finish the session as sign-off does
proc handoff_analysis {spef} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # Read the parasitics again, because the loads set in the SDC do not
    # reach the reduced net models that were made before it.
    handoff_parasitics $spef
    sta::worst_slack_cmd max
}

# Write the worst setup and hold slack of paths from each input and to each output
# Clock ports are left out, and ports that start or end no path, such as
# those held by case analysis, are listed as untimed.
proc handoff_port_slacks {path} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set output [open $path w]
    puts $output "port\tdirection\tsetup_ps\thold_ps"
    set timed 0
    set names [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]]
    foreach port $names {
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$direction ni {input output} || $port in $clock_ports} continue
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set values {}
        foreach side {max min} {
            set worst ""
            foreach end [find_timing_paths $through $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [$end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend values [expr {$worst eq "" ? "untimed" : [format %.3f [ps $worst]]}]
        }
        if {$values ne {untimed untimed}} {
            incr timed
        }
        puts $output [join [list $port $direction {*}$values] \t]
    }
    close $output
    return $timed
}

if {[info exists ::handoff_procs_only]} {
    return
}

set corner [setting HANDOFF_CORNER slow]
set mode [setting HANDOFF_MODE func]
set handoff_dir [setting HANDOFF_DIR build/handoff]
if {$corner ni {slow typical fast} || $mode ni {func shift}} {
    abandon "HANDOFF_CORNER must be slow, typical or fast and HANDOFF_MODE func or shift"
}
# Run in openroad, because the helper leaves the macro clock pins out of
# the mean only when it can see the database, as in sign-off.
if {[info commands ::ord::get_db] eq ""} {
    abandon "run this script in openroad, not sta"
}
set handoff_file [file join $handoff_dir vidalia_dpc_$corner.$mode.sdc]
set slack_file [setting HANDOFF_SLACKS build/own-checks/handoff_sdc/vidalia_dpc_$corner.$mode.committed.tsv]

if {[catch {
    puts "$check: corner $corner, mode $mode"
    set corner_name [handoff_libraries $corner]

    # Read the layout as sign-off reads it
    set odb [setting TOP_ODB build/signoff/vidalia_dpc/layout/final.odb]
    set spef [setting TOP_SPEF build/signoff/vidalia_dpc/parasitics/$corner_name.spef]
    set sdc [setting HANDOFF_SOURCE_SDC constraints/vidalia_dpc.$mode.sdc]
    need_file $odb "top database"
    need_file $spef "top parasitics"
    need_file $sdc "committed constraints"
    read_db $odb
    handoff_parasitics $spef
    if {[set missing [flat_unannotated]] > 0} {
        abandon "$missing nets have no parasitics"
    }

    # Time the committed constraints
    # A reference pin input delay cannot be unset in OpenSTA, so the
    # measured numbers are checked by a fresh session that reads the
    # hand-off file.
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
    handoff_analysis $spef
    puts "$check: timed $sdc at $corner_name"

    # Measure each reference pin
    # OpenSTA seeds a -max input delay from the late rising arrival at the
    # reference pin and a -min delay from the early one, and the same holds
    # for the required time of an output delay. It keeps no clock path for
    # CRPR, so a plain number gives the same slack.
    set references {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
        set arrivals {}
        foreach side {min max} {
            set found [::clock_arrival::edges $vertex rise $side]
            set rising [dict filter $found key [list $clock * rise]]
            if {[dict size $rising] != 1} {
                abandon "$label has [dict size $rising] rising $side arrivals of $clock"
            }
            lappend arrivals [ps [lindex [dict values $rising] 0]]
        }
        lassign [::clock_arrival::measure $clock] name pins means
        set mean [ps [lindex [dict values $means] 0]]
        dict set references $clock [list $label {*}$arrivals $mean [dict size $pins]]
        puts [format "%s: %s reference %s, early %.3f ps, late %.3f ps, register mean %.3f ps over %d pins" \
            $check $clock $label {*}$arrivals $mean [dict size $pins]]
        puts [format "FIGURE handoff_%s_reference_late_%s_%s_ps %.3f" $clock $mode $corner [lindex $arrivals 1]]
    }
    if {![dict size $references]} {
        abandon "the committed constraints chose no reference pin"
    }

    # Rewrite the committed constraints
    set input [open $sdc]
    set lines [split [read $input] \n]
    close $input
    set title [lindex $lines 0]
    if {![string match "#*" $title]} {
        abandon "$sdc does not begin with a title line"
    }
    set body {}
    set pending ""
    set port_sets {}
    set reference_sets {}
    set resolved 0
    foreach line [lrange $lines 1 end] {
        append pending $line
        if {![info complete $pending]} {
            append pending \n
            continue
        }
        set command $pending
        set pending ""
        if {[regexp {^\s*(#.*)?$} $command]} {
            lappend body $command
            continue
        }

        # Drop the helper and its variables
        if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $command]} {
            lappend body "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
            if {![dict exists $references $clock]} {
                abandon "no reference pin was measured for $clock"
            }
            dict set reference_sets $name $clock
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+(\[get_ports\s.*\])\s*$} $command -> name value]} {
            dict set port_sets $name $value
            continue
        }

        # Resolve a port delay against its reference pin
        if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} \
                $command -> delay_command name side value target]} {
            if {![dict exists $reference_sets $name]} {
                abandon "\$$name is no reference pin: $command"
            }
            set clock [dict get $reference_sets $name]
            lassign [dict get $references $clock] label early late
            set arrival [expr {$side eq "max" ? $late : $early}]
            set number [expr {$delay_command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            set command [format "%s -clock %s -%s %.3f %s" $delay_command $clock $side $number $target]
            incr resolved
        }

        # Put each port set back in place
        foreach {match name} [regexp -all -inline {\$(\w+)} $command] {
            if {![dict exists $port_sets $name]} {
                abandon "unresolved variable \$$name in: $command"
            }
            set command [string map [list \$$name [dict get $port_sets $name]] $command]
        }
        if {[regexp {\{\*\}|\$|\msource\M|at_mean_arrival|mean_clock_arrival} $command]} {
            abandon "the rewritten line still needs the helper: $command"
        }
        lappend body $command
    }
    if {$resolved == 0} {
        abandon "no port delay had a reference pin"
    }

    # Write the file with the latencies that its numbers refer to
    set header [list "[string trimright [regsub { mode$} $title {}]] mode, hand-off at the $corner corner ($corner_name)" ""]
    lappend header "# Port delays count from the clock edge at the port. Each one is the"
    lappend header "# committed budget plus (inputs) or minus (outputs) the latency of one"
    lappend header "# register near the mean, late for -max and early for -min. The numbers"
    lappend header "# hold at $corner_name only."
    dict for {clock values} $references {
        lassign $values label early late mean count
        lappend header "#"
        lappend header "# $clock reference $label"
        lappend header [format "#   early %.3f ps, late %.3f ps, mean over %d registers %.3f ps" $early $late $count $mean]
    }
    file mkdir $handoff_dir
    set output [open $handoff_file w]
    puts $output [join $header \n]
    puts $output [string trimright [join $body \n]]
    close $output
    puts "$check: wrote $handoff_file with $resolved resolved port delays"

    # Record the slacks under the committed constraints
    file mkdir [file dirname $slack_file]
    set timed [handoff_port_slacks $slack_file]
    if {$timed == 0} {
        abandon "no port is timed under $sdc"
    }
    puts "$check: wrote the slacks of $timed timed ports to $slack_file"
    puts [format "FIGURE handoff_resolved_delays_%s_%s %d" $mode $corner $resolved]
} message]} {
    abandon "the run stopped: $message"
}

puts "$check: SUMMARY PASS, $handoff_file written for mode $mode at the $corner corner"
exit 0
