# Muted power by level and kind

set flat_read_only 1
set check power_split
source [file join [file dirname [info script]] flat_timing.tcl]
set started [clock seconds]
set corner [setting POWER_CORNER slow]
set work [setting POWER_WORK build/own-checks/power]
set check_log [setting POWER_LOG build/own-checks/logs/muted_power.log]
set csv_path [setting SPLIT_CSV build/own-checks/power_split.csv]
set rst_path [setting SPLIT_RST build/own-checks/power_split.rst]
set func_sdc [setting FLAT_SDC constraints/vidalia_dpc.func.sdc]
set shift_sdc [setting SHIFT_SDC constraints/vidalia_dpc.shift.sdc]

# Return every leaf pin on a net, across the lane boundary
proc leaf_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_leaf]} {
            lappend pins $pin
        }
    }
    $iterator finish
    return $pins
}

if {[catch {
    # Check the inputs
    foreach window {load mute} {
        need_file $work/$window.activity "$window window activity"
    }
    need_file $check_log "muted_power log"
    set stream [open $check_log]
    set logged {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^FIGURE (load|muted)_cell_power_mw (\S+)$} $line -> window value]} {
            dict set logged [dict get {load load muted mute} $window] $value
        }
    }
    close $stream
    foreach window {load mute} {
        if {![dict exists $logged $window] || ![string is double -strict [dict get $logged $window]]} {
            abandon "$check_log gives no $window figure"
        }
    }
    puts [format "%s: the own check gave full load %s mW, muted %s mW" $check \
        [dict get $logged load] [dict get $logged mute]]

    # Find the clock ports
    set clock_ports {}
    foreach sdc [list $func_sdc $shift_sdc] {
        need_file $sdc "constraints"
        set stream [open $sdc]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^create_clock .*\[get_ports \{?([^\]\}\s]+)\}?\]} $line -> port]} {
                lappend clock_ports $port
            }
        }
        close $stream
    }
    set clock_ports [lsort -unique $clock_ports]
    if {![llength $clock_ports]} {
        abandon "no create_clock on a port in $func_sdc or $shift_sdc"
    }

    # Read the flat design as the own check does
    flat_read $corner func 0
    set stream [open $func_sdc]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^set_(load|driving_cell) } $line]} {
            eval $line
        }
    }
    close $stream
    puts "$check: port drivers and loads taken from $func_sdc"

    # Sort the masters
    # Flops are the kit's sequential masters other than the clock gates,
    # latches included. Memories are left out, as the own check takes the
    # Macro group off its total.
    set flop_pattern {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
    set masters {}
    set leaves {}
    set unpowered 0
    foreach inst [sta::network_leaf_instances] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} {
            incr unpowered
            continue
        }
        set master [$cell name]
        if {![dict exists $masters $master]} {
            if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
                set kind macro
            } elseif {[string match ICG* $master]} {
                set kind gate
            } elseif {[regexp $flop_pattern $master]} {
                set kind flop
            } elseif {[string match *_SEQ_* [get_full_name $cell]]} {
                abandon "sequential master $master is neither a flop, a latch nor a clock gate"
            } else {
                set kind logic
            }
            dict set masters $master $kind
        }
        lappend leaves $inst
    }
    puts "$check: [llength $leaves] leaf cells of [dict size $masters] masters, $unpowered without Liberty"

    # Walk the clock network from the clock ports
    # Every cell whose input is on a clock net carries the clock on, except
    # flops, latches and memories, and a clock gate carries it only from its
    # CLK pin. The top's clock selects are AO22 cells, so the walk cannot
    # stop at buffers and inverters.
    set queue {}
    foreach port $clock_ports {
        set net [get_nets -quiet $port]
        if {$net eq ""} {
            abandon "clock port $port has no net"
        }
        lappend queue [list $net {}]
    }
    array set loads {}
    set other_masters {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net driver
        foreach pin [leaf_pins $net] {
            if {![$pin is_load]} continue
            set inst [$pin instance]
            if {$driver ne ""} {
                lappend loads($driver) $inst
            }
            set cell [$inst liberty_cell]
            if {$cell eq "NULL" || [info exists loads($inst)]} continue
            set master [$cell name]
            set kind [dict get $masters $master]
            if {$kind in {macro flop} || ($kind eq "gate" && [$pin port_name] ne "CLK")} continue
            set loads($inst) {}
            if {$kind eq "logic" && ![$cell is_buffer] && ![$cell is_inverter]} {
                dict incr other_masters $master
            }
            set iterator [$inst pin_iterator]
            while {[$iterator has_next]} {
                set output [$iterator next]
                if {[$output is_driver] && [$output net] ne "NULL"} {
                    lappend queue [list [$output net] $inst]
                }
            }
            $iterator finish
        }
    }
    puts "$check: clock network from [join $clock_ports {, }]: [array size loads] cells on [llength $queue] nets"
    dict for {master count} $other_masters {
        puts "$check: $count $master on the clock network, counted as clock buffers"
    }

    # Sort each cell into its level and kind
    set rows {
        lane_clock "lanes, clock buffers"
        lane_logic "lanes, logic"
        lane_flop "lanes, flops"
        lane_gate "lanes, clock gates"
        top_clock "top, clock buffers"
        top_other "top, logic, flops, gates and hold buffers"
    }
    set members {}
    foreach row [dict keys $rows] {
        dict set members $row {}
    }
    set lanes [lsort [lmap lane [get_cells u_lane*] {get_full_name $lane}]]
    set write_pattern {^u_lane\d+/u_term_bank[./]write_(enable|cell|term|data)\y}
    set branch_pattern {^u_lane\d+/u_term_bank[./]u_branch_gate[./]}
    array set lane_of {}
    array set write_register {}
    set branch_gates {}
    set lane_slvt {}
    set macros 0
    foreach inst $leaves {
        set master [[$inst liberty_cell] name]
        set kind [dict get $masters $master]
        if {$kind eq "macro"} {
            incr macros
            continue
        }
        if {$kind eq "logic" && [info exists loads($inst)]} {
            set kind clock
        }
        set name [get_full_name $inst]
        if {[regexp {^(u_lane\d+)/} $name -> lane]} {
            set lane_of($inst) $lane
            dict lappend members lane_$kind $inst
            if {[string match *_SL $master]} {
                lappend lane_slvt $inst
            }
            if {$kind eq "flop" && [regexp $write_pattern $name]} {
                set write_register($inst) 1
            }
            if {$kind eq "gate" && [info exists loads($inst)] && [regexp $branch_pattern $name]} {
                dict lappend branch_gates $lane $inst
            }
        } elseif {$kind eq "clock"} {
            dict lappend members top_clock $inst
        } else {
            dict lappend members top_other $inst
        }
    }
    puts "$check: $macros memories left out"

    # Find the term-write branch of each lane
    # The branch is the gate u_term_bank.u_branch_gate and every clock
    # buffer and gate behind it. The term flops stay in the lane flops only.
    set branches {}
    foreach lane $lanes {
        set branch [expr {[dict exists $branch_gates $lane] ? [dict get $branch_gates $lane] : {}}]
        if {[llength $branch] != 1} {
            puts "$check: $lane has [llength $branch] term branch gates on the clock network, so the term-write branch is not split out"
            dict unset branches term_branch
            break
        }
        set root [lindex $branch 0]
        array unset behind
        set behind($root) 0
        for {set index 0} {$index < [llength $branch]} {incr index} {
            set parent [lindex $branch $index]
            set gated [expr {$behind($parent) || ($parent ne $root && [dict get $masters [[$parent liberty_cell] name]] eq "gate")}]
            foreach load $loads($parent) {
                if {[info exists loads($load)] && ![info exists behind($load)]} {
                    set behind($load) $gated
                    lappend branch $load
                }
            }
        }
        set gates 0
        set ahead 0
        foreach inst [lrange $branch 1 end] {
            if {[dict get $masters [[$inst liberty_cell] name]] eq "gate"} {
                incr gates
            } elseif {!$behind($inst)} {
                incr ahead
            }
        }
        puts [format "%s: %s term-write branch: the branch gate, %d buffers ahead of %d clock gates, %d buffers behind them" \
            $check $lane $ahead $gates [expr {[llength $branch] - 1 - $gates - $ahead}]]
        dict set branches term_branch $lane $branch
    }

    # Find the write-register branch of each lane
    # A clock cell belongs to it when every load of the cell is a write
    # register or another cell of the branch, so u_write_reg_gate and the
    # buffers that feed only the write registers join, and shared buffers
    # do not.
    array set write_feed {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [array names loads] {
            if {[info exists write_feed($inst)] || ![llength $loads($inst)]} continue
            set only 1
            foreach load $loads($inst) {
                if {![info exists write_register($load)] && ![info exists write_feed($load)]} {
                    set only 0
                    break
                }
            }
            if {$only} {
                set write_feed($inst) 1
                set changed 1
            }
        }
    }
    set write_branch {}
    foreach inst [concat [array names write_register] [array names write_feed]] {
        if {![info exists lane_of($inst)]} {
            abandon "[get_full_name $inst] feeds only write registers but lies outside the lanes"
        }
        dict lappend write_branch $lane_of($inst) $inst
    }
    if {[dict size $write_branch] == [llength $lanes]} {
        foreach lane $lanes {
            dict set branches write_branch $lane [dict get $write_branch $lane]
        }
    } else {
        puts "$check: write registers of u_term_bank found in [dict size $write_branch] of [llength $lanes] lanes, so the write-register branch is not split out"
    }
    foreach lane $lanes {
        if {![dict exists $branches write_branch $lane]} continue
        set registers 0
        set gates {}
        foreach inst [dict get $branches write_branch $lane] {
            if {[info exists write_register($inst)]} {
                incr registers
            } elseif {[dict get $masters [[$inst liberty_cell] name]] eq "gate"} {
                lappend gates [get_full_name $inst]
            }
        }
        set buffers [expr {[llength [dict get $branches write_branch $lane]] - $registers - [llength $gates]}]
        puts "$check: $lane write-register branch: $registers registers, $buffers buffers, clock gates: [expr {[llength $gates] ? [join $gates {, }] : {none}}]"
    }

    # Measure each window
    # Load comes first and mute second in one session, as in the own check.
    set scene [sta::cmd_scene]
    set figures {}
    foreach window {load mute} {
        set activity_file $work/$window.activity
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
        puts "$check: $activity_file names $listed pins and nets, which set $found pins"

        # Check the annotation
        sta::redirect_string_begin
        report_activity_annotation
        set annotation [sta::redirect_string_end]
        set pin_count 0
        set unannotated 0
        foreach line [split $annotation "\n"] {
            if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
                incr pin_count $count
                if {$origin eq "unannotated"} {
                    set unannotated $count
                }
            }
        }
        if {$pin_count == 0} {
            abandon "report_activity_annotation gave no count"
        }
        set share [expr {100.0 * ($pin_count - $unannotated) / $pin_count}]
        puts [format "%s: %.1f%% of %d pins carry the workload's activity" $check $share $pin_count]
        if {$share < 95.0} {
            abandon "only [format %.1f $share]% of the pins carry the workload's activity"
        }

        # Total the design as the own check does
        sta::redirect_string_begin
        report_power -digits 6
        set report [sta::redirect_string_end]
        set groups {}
        foreach line [split $report "\n"] {
            if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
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
        set total [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
        dict set figures total $window $total
        puts [format "%s: %s window standard-cell power %.4f mW" $check $window [expr {$total * 1e3}]]

        # Sum each row from per-instance power
        foreach inst $leaves {
            set power($inst) [sta::instance_power $inst $scene]
        }
        set row_sum 0.0
        foreach row [dict keys $rows] {
            set sum 0.0
            foreach inst [dict get $members $row] {
                set sum [expr {$sum + [lindex $power($inst) 3]}]
            }
            dict set figures $row $window $sum
            set row_sum [expr {$row_sum + $sum}]
        }
        dict set figures row_sum $window $row_sum
        set sum 0.0
        foreach inst $lane_slvt {
            set sum [expr {$sum + [lindex $power($inst) 2]}]
        }
        dict set figures lane_slvt $window $sum
        dict for {row lane_members} $branches {
            set sum 0.0
            dict for {lane insts} $lane_members {
                set lane_sum 0.0
                foreach inst $insts {
                    set lane_sum [expr {$lane_sum + [lindex $power($inst) 3]}]
                }
                puts [format "%s: %s window %s %s %.4f mW" $check $window $lane \
                    [dict get {term_branch "term-write branch" write_branch "write-register branch"} $row] [expr {$lane_sum * 1e3}]]
                set sum [expr {$sum + $lane_sum}]
            }
            dict set figures $row $window $sum
        }
        puts [format "%s: %s window rows add up to %.4f mW" $check $window [expr {$row_sum * 1e3}]]
    }

    # Judge the sums against the totals
    # The rows are added here in double precision, and sta adds its design
    # total in single precision, so the two differ by a few tenths of a
    # microwatt.
    set tolerance_mw 0.001
    foreach window {load mute} {
        set total_mw [expr {[dict get $figures total $window] * 1e3}]
        set sum_mw [expr {[dict get $figures row_sum $window] * 1e3}]
        judge sum/$window [expr {abs($sum_mw - $total_mw) <= $tolerance_mw}] \
            [format "rows %.6f mW against the total %.6f mW (at most %.3f mW apart)" $sum_mw $total_mw $tolerance_mw]
        set logged_mw [dict get $logged $window]
        judge own_check/$window [expr {[format %.4f $total_mw] eq [format %.4f $logged_mw]}] \
            [format "total %.4f mW against %.4f mW in %s" $total_mw $logged_mw $check_log]
    }

    # Gather the table
    set table {}
    dict for {row label} $rows {
        lappend table [list $label [llength [dict get $members $row]] $row row]
    }
    lappend table [list "all standard cells, as the own check gives them" [llength [concat {*}[dict values $members]]] total total]
    lappend table [list "lanes, SLVT cells, leakage only (part of the rows above)" [llength $lane_slvt] lane_slvt subset]
    dict for {row label} {
        term_branch "lanes, term-write branch: the branch gate and the clock cells behind it (part of the rows above)"
        write_branch "lanes, write-register branch: the write registers and the clock cells that feed only them (part of the rows above)"
    } {
        if {[dict exists $branches $row]} {
            lappend table [list $label [llength [concat {*}[dict values [dict get $branches $row]]]] $row subset]
        }
    }

    # Write the CSV
    file mkdir [file dirname $csv_path]
    set stream [open $csv_path w]
    puts $stream "row,cells,full_load_mw,muted_mw,role"
    foreach entry $table {
        lassign $entry label cells row role
        puts $stream [format "\"%s\",%d,%.6f,%.6f,%s" $label $cells \
            [expr {[dict get $figures $row load] * 1e3}] [expr {[dict get $figures $row mute] * 1e3}] $role]
    }
    close $stream
    puts "$check: wrote $csv_path"

    # Write the table
    file mkdir [file dirname $rst_path]
    set stream [open $rst_path w]
    puts $stream ".. list-table::"
    puts $stream "   :header-rows: 1"
    puts $stream ""
    puts $stream "   * - Level and kind"
    puts $stream "     - Cells"
    puts $stream "     - Full load mW"
    puts $stream "     - Muted mW"
    foreach entry $table {
        lassign $entry label cells row role
        puts $stream "   * - $label"
        puts $stream "     - [regsub -all {(\d)(?=(\d{3})+$)} $cells {\1,}]"
        puts $stream [format "     - %.3f" [expr {[dict get $figures $row load] * 1e3}]]
        puts $stream [format "     - %.3f" [expr {[dict get $figures $row mute] * 1e3}]]
    }
    close $stream
    puts "$check: wrote $rst_path"

    # Print the table
    foreach entry $table {
        lassign $entry label cells row role
        puts [format "%s: %s: %d cells, full load %.4f mW, muted %.4f mW" $check $label $cells \
            [expr {[dict get $figures $row load] * 1e3}] [expr {[dict get $figures $row mute] * 1e3}]]
    }
} message]} {
    abandon "the run stopped: $message"
}

puts [format "%s: SUMMARY %s, %d misses, %d s" $check [expr {$misses ? "FAIL" : "PASS"}] $misses [expr {[clock seconds] - $started}]]
exit [expr {$misses ? 1 : 0}]
