# Top tree, timing and cell report

# Read the lane's own insertion delay
# The figures come from the routed lane, measured from its clock pin to
# every flop at the slow corner.
proc lane_insertion {file_name} {
    set input [open $file_name r]
    set text [read $input]
    close $input
    set found {}
    foreach side {min mean max} {
        if {![regexp -line "^$side (\[0-9.\]+)$" $text -> value]} {
            error "tree_report: $file_name gives no $side latency"
        }
        dict set found $side $value
    }
    return $found
}

# Late rising arrival at a pin, in ps
proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "tree_report: no arrival at [get_full_name $pin]"
    }
    return $value
}

# Group the clock pins of one clock
# Top flops count alone. A lane counts as its clock pin plus the lane's
# mean insertion, once for each of its flops.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "dpc_lane"} {
            dict lappend sinks lanes $pin
        } elseif {[string match fakeram* $cell]} {
            dict lappend sinks memories $pin
        } else {
            dict lappend sinks flops $pin
        }
    }
    return $sinks
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The balanced latency of clk_core over every flop, lanes included
proc balanced_latency {lane_mean lane_flops} {
    set sinks [clock_sinks clk_core]
    set total 0.0
    set count 0
    foreach pin [dict get $sinks flops] {
        set total [expr {$total + [late_arrival $pin]}]
        incr count
    }
    if {[dict exists $sinks lanes]} {
        foreach pin [dict get $sinks lanes] {
            set total [expr {$total + $lane_flops * ([late_arrival $pin] + $lane_mean)}]
            incr count $lane_flops
        }
    }
    return [expr {$total / $count}]
}

proc tree_report {file_name lane_latency lane_flops sram_offset} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    file mkdir [file dirname $file_name]
    set out [open $file_name w]

    # Count cells, flavours, tree and hold buffers
    set cells 0
    set area 0.0
    set slvt 0
    set hold_area 0.0
    set hold_cells 0
    set tree_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
        incr cells
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        if {[string match *_SL $name]} { incr slvt }
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $cell_area}]
        }
        if {[regexp {^(clkbuf|clkload|delaybuf|clock_)} [$inst getName]]} { incr tree_cells }
    }
    puts $out [format "cells %d, standard cell area %.1f um2" $cells $area]
    puts $out [format "SLVT %d cells, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
    puts $out [format "hold buffers %d cells, %.1f um2, %.2f%% of cell area" \
        $hold_cells $hold_area [expr {100 * $hold_area / $area}]]
    puts $out "clock tree cells $tree_cells"

    # Latency by group at the slow corner
    set insertion [lane_insertion $lane_latency]
    set lane_mean [dict get $insertion mean]
    set balanced [balanced_latency $lane_mean $lane_flops]
    puts $out ""
    puts $out [format "lane: %.1f to %.1f ps from the lane clock pin to its flops, mean %.1f ps" \
        [dict get $insertion min] [dict get $insertion max] $lane_mean]
    puts $out [format "balanced clk_core latency %.1f ps over every flop, lanes included" $balanced]
    puts $out [format "%-8s %-10s %6s %9s %9s %9s" clock group pins "min ps" "max ps" "mean ps"]
    set worst 0.0
    set early {}
    set late {}
    foreach clock {clk_core clk_cfg} {
        dict for {group pins} [clock_sinks $clock] {
            set values {}
            foreach pin $pins { lappend values [late_arrival $pin] }
            puts $out [format "%-8s %-10s %6d %9.1f %9.1f %9.1f" $clock $group [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
            if {$group eq "lanes"} {
                set flop_values {}
                foreach value $values {
                    lappend early [expr {$value + [dict get $insertion min]}]
                    lappend late [expr {$value + [dict get $insertion max]}]
                }
                set worst [tcl::mathfunc::max $worst {*}$late]
                puts $out [format "%-8s %-10s %6s %9.1f %9.1f" $clock "lane flops" "" \
                    [expr {[tcl::mathfunc::min {*}$values] + [dict get $insertion min]}] \
                    [expr {[tcl::mathfunc::max {*}$values] + [dict get $insertion max]}]]
            } else {
                set worst [tcl::mathfunc::max $worst {*}$values]
                if {$clock eq "clk_core" && $group eq "flops"} {
                    lappend early {*}$values
                    lappend late {*}$values
                }
            }
        }
    }
    puts $out [format "insertion at most %.1f ps" $worst]
    puts $out [format "clk_core skew over top and lane flops %.1f ps" \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]

    # Memory offsets against the balanced latency
    puts $out ""
    foreach pin [get_pins u_sram*/u_ram/clk] {
        set offset [expr {[late_arrival $pin] - $balanced}]
        puts $out [format "%-20s offset %7.1f ps (intended %.1f)" [get_full_name $pin] $offset $sram_offset]
    }

    # Slack by corner
    puts $out ""
    foreach corner {slow fast} {
        foreach side {max min} label {setup hold} {
            set scene [sta::find_scene $corner]
            set worst_slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $out [format "%-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $label $corner $worst_slack $total]
        }
    }
    close $out
    puts [exec cat $file_name]
}
