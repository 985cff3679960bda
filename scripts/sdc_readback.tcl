# Read-back of the hand-off constraints

set handoff_procs_only 1
set check sdc_readback
source [file join [file dirname [info script]] handoff_sdc.tcl]

set corner [setting HANDOFF_CORNER slow]
set mode [setting HANDOFF_MODE func]
if {$corner ni {slow typical fast} || $mode ni {func shift}} {
    abandon "HANDOFF_CORNER must be slow, typical or fast and HANDOFF_MODE func or shift"
}
if {[info commands ::ord::get_db] ne ""} {
    abandon "run this script in sta, which has no database and no helper"
}
set handoff_file [setting READBACK_SDC [file join [setting HANDOFF_DIR build/handoff] vidalia_dpc_$corner.$mode.sdc]]
set committed_file [setting HANDOFF_SLACKS build/own-checks/handoff_sdc/vidalia_dpc_$corner.$mode.committed.tsv]
set report_dir [setting READBACK_DIR build/own-checks/handoff_sdc]
set tolerance 1.0

# Read a slack table into {port {direction setup hold}}
proc slack_table {path} {
    set input [open $path]
    set lines [split [string trim [read $input]] \n]
    close $input
    if {[lindex $lines 0] ne "port\tdirection\tsetup_ps\thold_ps"} {
        abandon "$path has no slack table header"
    }
    set table {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            abandon "unparsed line in $path: $line"
        }
        foreach value [lrange $fields 2 3] {
            if {$value ne "untimed" && ![string is double -strict $value]} {
                abandon "unparsed slack in $path: $line"
            }
        }
        dict set table [lindex $fields 0] [lrange $fields 1 3]
    }
    return $table
}

proc port_group {port} {
    foreach {pattern group} {smp_* smp dac_* dac axi_* axi scan_in* scan scan_out* scan} {
        if {[string match $pattern $port]} {
            return $group
        }
    }
    return other
}

if {[catch {
    puts "$check: corner $corner, mode $mode"

    # Check the hand-off file before reading it
    need_file $handoff_file "hand-off constraints"
    need_file $committed_file "committed slack table"
    set input [open $handoff_file]
    set text [read $input]
    close $input
    regsub -all -line {^\s*#.*$} $text {} commands
    if {[regexp -line {^\s*source\M} $commands] || [regexp {at_mean_arrival|mean_clock_arrival|\$} $commands]} {
        abandon "$handoff_file still sources the helper or uses a variable"
    }

    # Read the top netlist with its lane views
    set corner_name [handoff_libraries $corner]
    set netlist [setting TOP_NETLIST build/signoff/vidalia_dpc/layout/final.v]
    set spef [setting TOP_SPEF build/signoff/vidalia_dpc/parasitics/$corner_name.spef]
    need_file $netlist "top netlist"
    need_file $spef "top parasitics"
    read_verilog $netlist
    if {![link_design vidalia_dpc]} {
        abandon "vidalia_dpc does not link"
    }
    handoff_parasitics $spef
    if {[set missing [flat_unannotated]] > 0} {
        abandon "$missing nets have no parasitics"
    }

    # Time the hand-off constraints alone
    read_sdc $handoff_file
    foreach command {at_mean_arrival mean_clock_arrival} {
        if {[info commands $command] ne "" || [info commands ::$command] ne ""} {
            abandon "$command exists after reading $handoff_file"
        }
    }
    if {[namespace exists ::clock_arrival]} {
        abandon "the helper namespace exists after reading $handoff_file"
    }
    handoff_analysis $spef
    puts "$check: timed $handoff_file without the helper"

    file mkdir $report_dir
    set handoff_slacks [file join $report_dir vidalia_dpc_$corner.$mode.handoff.tsv]
    handoff_port_slacks $handoff_slacks
    set committed [slack_table $committed_file]
    set handoff [slack_table $handoff_slacks]

    # Compare every port
    set compared 0
    set failures 0
    set worst_difference 0.0
    set groups {}
    foreach port [lsort -dictionary -unique [concat [dict keys $committed] [dict keys $handoff]]] {
        set group [port_group $port]
        foreach side {setup hold} at {1 2} {
            set before [expr {[dict exists $committed $port] ? [lindex [dict get $committed $port] $at] : "untimed"}]
            set after [expr {[dict exists $handoff $port] ? [lindex [dict get $handoff $port] $at] : "untimed"}]
            if {$before eq "untimed" && $after eq "untimed"} continue
            if {$before eq "untimed" || $after eq "untimed"} {
                incr failures
                puts "$check: FAIL $port $side is timed under one SDC only (committed $before, hand-off $after)"
                continue
            }
            set difference [expr {abs($after - $before)}]
            incr compared
            set worst_difference [expr {max($worst_difference, $difference)}]
            if {$difference > $tolerance} {
                incr failures
                if {$failures <= 10} {
                    puts [format "%s: FAIL %s %s slack %.3f ps under the hand-off SDC, %.3f ps committed" \
                        $check $port $side $after $before]
                }
            }

            # Gather the group's worst slacks
            foreach {key value} [list committed_$side $before handoff_$side $after] {
                if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} {
                    dict set groups $group $key $value
                }
            }
            dict set groups $group ports $port 1
            if {![dict exists $groups $group difference] || $difference > [dict get $groups $group difference]} {
                dict set groups $group difference $difference
            }
        }
    }
    if {$failures > 10} {
        puts "$check: [expr {$failures - 10}] more failures not listed"
    }
    if {$compared == 0} {
        abandon "no port slack was compared"
    }

    # Write the group table
    set table_file [file join $report_dir vidalia_dpc_$corner.$mode.groups.csv]
    set output [open $table_file w]
    puts $output "group,ports,committed_setup_ps,handoff_setup_ps,committed_hold_ps,handoff_hold_ps,max_difference_ps"
    foreach group {smp dac axi scan other} {
        if {![dict exists $groups $group]} continue
        set row [list $group [dict size [dict get $groups $group ports]]]
        foreach key {committed_setup handoff_setup committed_hold handoff_hold} {
            lappend row [expr {[dict exists $groups $group $key] ? [dict get $groups $group $key] : ""}]
        }
        lappend row [format %.3f [dict get $groups $group difference]]
        puts $output [join $row ,]
        puts "$check: [join $row {, }]"
    }
    close $output
    puts "$check: wrote $table_file"

    # Report the worst output slacks for comparison with sign-off
    foreach side {setup hold} at {1 2} {
        foreach {name table} [list committed $committed handoff $handoff] {
            set worst ""
            dict for {port values} $table {
                lassign $values direction
                set value [lindex $values $at]
                if {$direction ne "output" || $value eq "untimed"} continue
                if {$worst eq "" || $value < $worst} {
                    set worst $value
                }
            }
            puts "FIGURE readback_output_${side}_${name}_${mode}_${corner}_ps $worst"
        }
    }
    puts [format "FIGURE readback_worst_difference_%s_%s_ps %.3f" $mode $corner $worst_difference]
    puts "FIGURE readback_compared_${mode}_${corner} $compared"
} message]} {
    abandon "the run stopped: $message"
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "%s: SUMMARY %s, %d slacks compared, %d over %.1f ps, worst difference %.3f ps in mode %s at the %s corner" \
    $check $verdict $compared $failures $tolerance $worst_difference $mode $corner]
exit [expr {$failures ? 1 : 0}]
