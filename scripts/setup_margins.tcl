# Setup margins at the slow corner

set check setup_margins
set ::flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set level [setting MARGINS_LEVEL flat]
set mode [setting MARGINS_MODE func]
if {$level ni {top lane flat} || $mode ni {func shift}} {
    abandon "MARGINS_LEVEL must be top, lane or flat and MARGINS_MODE func or shift"
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the kit's cells at one corner
# Shift mode reads the sequential cells without the clock gates' condition.
proc read_kit {corner_name mode} {
    suppress_msg 1212
    set libraries 0
    foreach vt {LVT RVT SLVT} {
        foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            set path $::kit/asap7sc7p5t_[format $part $vt $corner_name]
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
    puts "$::check: read $libraries cell libraries at $corner_name"
}

# Read one level on its own
# The top sees each lane through its slow timing view.
proc level_read {level mode} {
    if {$level eq "top"} {
        set design vidalia_dpc
        set netlist [setting TOP_NETLIST build/signoff/vidalia_dpc/layout/final.v]
        set spef [setting TOP_SPEF build/signoff/vidalia_dpc/parasitics/SS.spef]
        set view [setting LANE_VIEWS build/dpc_lane/views]/dpc_lane_slow.lib
    } else {
        set design dpc_lane
        set netlist [setting LANE_NETLIST build/signoff/dpc_lane/layout/final.v]
        set spef [setting LANE_SPEF build/signoff/dpc_lane/parasitics/SS.spef]
    }
    set sdc constraints/$design.$mode.sdc
    puts "$::check: level $level ($design), corner slow (SS), mode $mode"
    foreach {path what} [list $netlist "netlist" $spef "parasitics" $sdc "constraints"] {
        need_file $path $what
    }

    read_kit SS $mode
    if {$level eq "top"} {
        need_file $::kit/fakeram_256x128.lib "memory Liberty"
        read_liberty $::kit/fakeram_256x128.lib
        need_file $view "lane timing view"
        read_liberty $view
    }

    read_verilog $netlist
    if {![link_design -no_black_boxes $design]} {
        abandon "$design does not link"
    }
    puts "$::check: linked $design, [llength [get_cells -hierarchical *]] instances"

    read_spef $spef
    set missing [flat_unannotated]
    if {$missing > 0} {
        abandon "$missing nets have no parasitics; the SPEF does not fit the netlist"
    }
    puts "$::check: every loaded net carries parasitics"

    set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
    read_sdc $sdc
}

# Find the worst setup path into a set of pins, or nothing
# The timer frees the path at its next search, so use it before then.
proc worst_end {pins args} {
    if {![llength $pins]} {
        return ""
    }
    set worst ""
    foreach end [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Name a path's ends and clocks
proc describe {end} {
    set names {}
    foreach property {startpoint endpoint startpoint_clock endpoint_clock} {
        set object [get_property $end $property]
        lappend names [expr {$object in {"" NULL} ? "none" : [get_full_name $object]}]
    }
    lassign $names start finish launch capture
    return "$start -> $finish ($launch -> $capture)"
}

# Capture a path's report as text
proc path_text {end} {
    sta::redirect_string_begin
    set failed [catch {sta::report_path_ends [list $end]} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

if {[catch {
    if {$level eq "flat"} {
        flat_read slow $mode
    } else {
        level_read $level $mode
    }
    puts "$::check: updating timing"
    sta::worst_slack_cmd max

    # Sort the register inputs into flops, memories, lane views and latches
    # Clock gates are sequential cells too, and are reported apart.
    set macro_cells [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
    set lane_cells {}
    if {$level eq "top"} {
        set lane_cells [get_cells -quiet -filter "ref_name == dpc_lane" *]
    }
    set flop_pins {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ni {fakeram_256x128 dpc_lane}} {
            lappend flop_pins $pin
        }
    }
    set latch_pins {}
    foreach pin [all_registers -level_sensitive -data_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend latch_pins $pin
        }
    }
    set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    set gate_pins [get_pins -quiet -of_objects $gate_cells -filter "direction == input && name != CLK"]
    set memory_pins [get_pins -quiet -of_objects $macro_cells -filter "direction == input"]
    set view_pins [get_pins -quiet -of_objects $lane_cells -filter "direction == input"]
    puts [format "%s: endpoints: %d flop, %d memory, %d lane view, %d clock gate, %d latch pins" $check \
        [llength $flop_pins] [llength $memory_pins] [llength $view_pins] [llength $gate_pins] [llength $latch_pins]]
    if {![llength $flop_pins]} {
        abandon "no flop is found at level $level"
    }
    if {$level ne "lane" && [llength $macro_cells] != 8} {
        abandon "the top holds [llength $macro_cells] memories, not 8"
    }
    if {$level eq "top" && [llength $lane_cells] != 8} {
        abandon "the top holds [llength $lane_cells] lane views, not 8"
    }

    # Measure each class
    # The figure takes flops, memories and, at the top, the lane views,
    # because the views stand for the lane's own registers.
    set classes [list flop $flop_pins memory $memory_pins]
    if {$level eq "top"} {
        lappend classes "lane view" $view_pins
    }
    set figure ""
    foreach {class pins} $classes {
        if {![llength $pins]} continue
        puts "$check: timing [llength $pins] $class pins"
        set end [worst_end $pins]
        if {$end eq ""} {
            abandon "no setup path ends at a $class pin in mode $mode"
        }
        set slack [ps [$end slack]]
        puts [format "%s: worst %s endpoint %.1f ps, %s" $check $class $slack [describe $end]]
        if {$figure eq "" || $slack < $figure} {
            set figure $slack
            set worst_pins $pins
        }
    }
    if {[llength $gate_pins]} {
        set end [worst_end $gate_pins]
        if {$end ne ""} {
            puts [format "%s: note: worst clock gate enable %.1f ps, %s, left out of the figure" \
                $check [ps [$end slack]] [describe $end]]
        }
    }
    judge setup/$level/$mode/slow [expr {$figure >= 0}] [format "WNS over flops and memories %.1f ps" $figure]
    puts [format "FIGURE setup_wns_regs_%s_%s_slow_ps %.1f" $level $mode $figure]
    if {$figure < 0} {
        sta::report_path_ends [list [worst_end $worst_pins]]
    }

    # Report the scan lockup latches
    set latch_cells [get_cells -quiet -of_objects $latch_pins]
    set latches [lmap cell $latch_cells {get_full_name $cell}]
    set lockups [lsearch -all -inline -glob [lmap name $latches {file tail $name}] scan_lockup_*]
    puts "$check: latches: [llength $latches], of them [llength $lockups] scan lockup latches"
    if {[llength $lockups] != [llength $latches]} {
        puts "$check: latches other than scan lockups: [lrange $latches 0 9]"
    }
    if {[llength $latch_pins]} {
        set end [worst_end $latch_pins]
        if {$end eq ""} {
            puts "$check: latches: no timed path reaches a latch D pin in mode $mode"
        } else {
            set borrow "none reported"
            regexp {actual time borrow\s+(-?[\d.]+)} [path_text $end] -> borrow
            puts [format "%s: latches: worst latch path %.1f ps, time borrowed %s ps, %s" \
                $check [ps [$end slack]] $borrow [describe $end]]
        }

        # Find what launches into each latch and what else that launch point drives
        set reached 0
        set shared 0
        foreach pin $latch_pins {
            set path [worst_end [list $pin]]
            if {$path eq ""} continue
            incr reached
            set loads [get_fanout -from [get_property $path startpoint] -endpoints_only -flat]
            if {[llength [lsearch -all -inline -not -exact [lmap load $loads {get_full_name $load}] [get_full_name $pin]]]} {
                incr shared
            }
        }
        set scan_en [sta::pin_sim_logic_value [sta::get_port_pin_error pin [get_ports scan_en]]]
        puts "$check: latches: with scan_en at $scan_en, $reached of [llength $latch_pins] latch D pins are reached by a timed path"
        puts "$check: latches: $shared of these paths start at a flop output that also reaches other endpoints"
        if {$mode eq "shift"} {
            judge latches/shift [expr {$reached == [llength $latch_pins]}] \
                "$reached of [llength $latch_pins] lockup latches are reached by a timed shift path"
        }

        # Check that the latch outputs feed scan inputs only
        set outputs [get_pins -of_objects $latch_cells -filter "direction == output"]
        set loads [get_fanout -from $outputs -endpoints_only -flat]
        set kinds {}
        foreach pin $loads {
            if {[catch {get_property $pin lib_pin_name} name] || $name eq ""} {
                set name [get_full_name $pin]
            }
            dict incr kinds $name
        }
        puts "$check: latches: their outputs reach [llength $loads] endpoints, by pin: $kinds"
        set others [dict keys [dict filter $kinds script {name count} {
            expr {$name ne "SI" && ![string match *scan_in* $name]}
        }]]
        judge latches/scan_only [expr {[llength $loads] && ![llength $others]}] \
            [format "every latch output ends at a scan input (SI or a lane scan_in)%s" \
                [expr {[llength $others] ? ", except at $others" : ""}]]
        set onward ""
        foreach end [find_timing_paths -path_delay max -from $latch_cells -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_unconstrained] && ($onward eq "" || [$end slack] < [$onward slack])} {
                set onward $end
            }
        }
        if {$onward eq ""} {
            puts "$check: latches: with scan_en at $scan_en, no timed path starts at a latch"
        } else {
            puts [format "%s: latches: with scan_en at %s, worst path from a latch %.1f ps, %s" \
                $check $scan_en [ps [$onward slack]] [describe $onward]]
        }
    }

    # Time the T2 to pointer to lane path in functional mode
    if {$level eq "flat" && $mode eq "func"} {
        set t2_filter [join [lmap name {word prev_code offset sum tag} {format "name =~ u_prefix/%s*" $name}] " || "]
        set t2 [get_cells -quiet -filter $t2_filter *]
        set pointer [get_cells -quiet -filter "name =~ u_pointer/pointer*" *]
        set pointer_pins [get_pins -quiet -of_objects $pointer -filter "direction == input"]
        set lane_inputs [get_pins -quiet u_lane*/smp_ptr*]
        puts "$check: pointer path: [llength $t2] T2 registers, [llength $pointer] pointer registers, [llength $lane_inputs] lane pointer pins"
        if {![llength $t2] || ![llength $pointer] || ![llength $lane_inputs]} {
            judge pointer_path 0 "the T2, pointer or lane pointer objects are not found"
        } else {
            set first_stage [get_fanout -from $lane_inputs -endpoints_only -flat]
            puts "$check: pointer path: smp_ptr feeds [llength $first_stage] lane register pins"
            foreach name {t2_pointer pointer_l1} from [list $t2 $pointer] to [list $pointer_pins $first_stage] {
                set end [worst_end $to -from $from]
                if {$end eq ""} {
                    judge $name 0 "no path is found"
                    continue
                }
                set slack [ps [$end slack]]
                judge $name [expr {$slack >= 0}] [format "%.1f ps, %s" $slack [describe $end]]
                puts [format "FIGURE flat_setup_%s_ps %.1f" $name $slack]
                sta::report_path_ends [list $end]
            }
        }
    }
} message]} {
    abandon "the run stopped: $message"
}

puts [format "%s: SUMMARY %s, %d misses at level %s in mode %s at the slow corner" \
    $check [expr {$misses ? "FAIL" : "PASS"}] $misses $level $mode]
exit [expr {$misses ? 1 : 0}]
