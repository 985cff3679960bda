# Vidalia-DPC top clock tree

set top_build build/vidalia_dpc
set report_dir $top_build/reports
file mkdir $report_dir

read_db $top_build/3_scan.odb
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc/tree_report.tcl
read_sdc constraints/vidalia_dpc.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)

# Free the scan enable
# The functional constraints hold scan_en at 0, which would leave every
# shift path from QN to the next SI unrepaired.
unset_case_analysis [get_ports scan_en]

# Estimate clock wires on M5
set_wire_rc -clock -layer $cts(wire_layer)

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
    return [ord::microns_to_dbu $value]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst point} {
    $inst setLocation [microns [lindex $point 0]] [microns [lindex $point 1]]
    $inst setPlacementStatus PLACED
}

# Insert a buffer in front of the given loads
proc add_stage {master name loads point} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_at $inst $point
    set source [[lindex $loads 0] getNet]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    return $inst
}

# Drive a chain of buffers through the given points
proc add_chain {master prefix source points} {
    set block [ord::get_db_block]
    set net $source
    set index 0
    foreach point $points {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
        place_at $inst $point
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_${index}_clk]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        incr index
    }
    return $net
}

# Points every step along a path, horizontal leg first
proc path_points {from to step {first 4.0}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set points {}
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set walked $first} {$walked < $length} {set walked [expr {$walked + $step}]} {
        set along [expr {min($walked, abs($x1 - $x0))}]
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set rest [expr {$walked - $along}]
        set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        lappend points [list $x $y]
    }
    return $points
}

# Find the channel between the two middle north lanes
set lane_box [[$block findInst u_lane1] getBBox]
set next_box [[$block findInst u_lane2] getBBox]
set channel_x [expr {([ord::dbu_to_microns [$lane_box xMax]] + [ord::dbu_to_microns [$next_box xMin]]) / 2}]
set north_edge [ord::dbu_to_microns [$lane_box yMin]]
set south_edge [ord::dbu_to_microns [[[$block findInst u_lane5] getBBox] yMax]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# Undo clones of the root muxes and the datapath gate
# Placement repair may clone a clock cell, which splits its tree in two,
# so every load goes back to the original.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc merge_clones {} {
    set block [ord::get_db_block]
    set clones {}
    foreach inst [$block getInsts] {
        if {[regexp {^clone_[0-9]+_(u_(core|cfg)_clock_mux/u_mux|u_datapath_gate/u_icg)$} [$inst getName] -> original]} {
            lappend clones [list $inst $original]
        }
    }
    foreach clone $clones {
        lassign $clone inst original
        set keep [output_net [$block findInst $original]]
        set net [output_net $inst]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $keep
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return [llength $clones]
}
puts "cts: [merge_clones] clock cell clones merged"

# Move the root muxes under their clock pins
# The clock pins sit on the north edge over the lane row, so each mux and
# its select inverter go to the top of the channel between lanes 1 and 2.
set mux_y [expr {$core_top - 3.0}]
proc place_muxes {} {
    global channel_x mux_y
    set block [ord::get_db_block]
    foreach mux {u_core_clock_mux u_cfg_clock_mux} offset {0.0 -1.35} {
        place_at [$block findInst $mux/u_mux] [list [expr {$channel_x - 1.5}] [expr {$mux_y + $offset}]]
        place_at [$block findInst $mux/u_select] [list [expr {$channel_x + 0.5}] [expr {$mux_y + $offset}]]
    }
}
place_muxes

# Remove the buffers between the clock pins and the muxes
# Repair buffered the long wires to the muxes' earlier places. With the
# muxes beside the pins those buffers only add delay.
proc strip_port_buffers {} {
    set block [ord::get_db_block]
    set stripped 0
    foreach port {clk_core clk_cfg} {
        set net [[$block findBTerm $port] getNet]
        while {1} {
            set buffers {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                }
            }
            if {![llength $buffers]} break
            foreach inst $buffers {
                set output [[$inst findITerm Y] getNet]
                set loads {}
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                foreach iterm $loads { $iterm connect $net }
                incr stripped
            }
        }
    }
    return $stripped
}
set stripped [strip_port_buffers]
detailed_placement
puts [format "cts: root muxes moved to the channel at x %.2f um, %d port buffers removed" $channel_x $stripped]

# Take the lanes and memories off the tree
# The tree builder would put them on one macro tree with a coarse offset.
# They are joined again below on a trunk of their own, timed against the
# built register tree.
set lane_pins {}
set sram_pins {}
for {set index 0} {$index < 8} {incr index} {
    set lane_pin [[$block findInst u_lane$index] findITerm clk]
    set sram_pin [[$block findInst u_sram$index/u_ram] findITerm clk]
    $lane_pin disconnect
    $sram_pin disconnect
    dict set lane_pins $index $lane_pin
    dict set sram_pins $index $sram_pin
}
set core_root [[[$block findInst u_core_clock_mux/u_mux] findITerm Y] getNet]
set cfg_root [[[$block findInst u_cfg_clock_mux/u_mux] findITerm Y] getNet]

# Take the datapath gate off the tree too
# Its branch is the deepest, so it is fed early from the trunk and its
# registers are balanced at the gate's clock pin. Without a clock at the
# gate the builder also leaves the gate whole, where it would otherwise
# clone it and leave the clone's registers without a tree.
set gate [$block findInst u_datapath_gate/u_icg]
set gated_root [[$gate findITerm GCLK] getNet]
set gate_clock [$gate findITerm CLK]
$gate_clock disconnect

# Buffer the register roots beside the muxes and the gate
# The builder starts from these buffers. Started from a mux or the gate,
# it clones that cell and leaves the clone's registers without a tree. It
# also puts its own root buffer at the middle of the sinks, so the mux
# would drive a long wire and slow the trunk too.
proc root_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
set core_register_root [[add_stage $cts(trunk_buffer) clock_root_core [root_loads $core_root] \
    [list [expr {$channel_x - 1.5}] [expr {$mux_y - 2.0}]]] findITerm Y]
set cfg_register_root [[add_stage $cts(trunk_buffer) clock_root_cfg [root_loads $cfg_root] \
    [list [expr {$channel_x - 1.5}] [expr {$mux_y - 3.5}]]] findITerm Y]
set gated_register_root [[add_stage $cts(trunk_buffer) clock_root_gated [root_loads $gated_root] \
    [pin_point [$gate findITerm GCLK]]] findITerm Y]

# Build the register trees
# LVT buffers only, with small clusters that keep every leaf net short.
# The trees start at the root muxes and the datapath gate. Without the
# list the builder would also buffer the clock port ahead of the muxes.
clock_tree_synthesis \
    -clk_nets [list [[$core_register_root getNet] getName] [[$gated_register_root getNet] getName] \
        [[$cfg_register_root getNet] getName]] \
    -root_buf $cts(root_buffer) \
    -buf_list $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -sink_clustering_buffer $cts(leaf_buffer) \
    -repair_clock_nets \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]
puts "cts: [merge_clones] clock cell clones merged after the tree"

puts "cts: [strip_port_buffers] port buffers removed after the tree"
place_muxes

# Record the register tree roots
set core_register_loads [root_loads [$core_register_root getNet]]
set cfg_register_loads [root_loads [$cfg_register_root getNet]]

# Build the lane trunk
# The trunk runs down the channel from the mux to a hub at the north lane
# row and on to a hub at the south lane row. From each hub one chain runs
# along the spine to each lane pin of that row, with a buffer every step
# and one beside the pin. The datapath gate has the deepest tree below it,
# so its chain starts at the mux itself.
set step $cts(trunk_step)
set mux_point [list $channel_x $mux_y]
set north_point [list $channel_x [expr {$north_edge - 3.0}]]
set south_point [list $channel_x [expr {$south_edge + 3.0}]]
set north_net [add_chain $cts(trunk_buffer) clock_trunk_north $core_root [list $north_point]]
set south_net [add_chain $cts(trunk_buffer) clock_trunk_south $north_net \
    [concat [path_points $north_point $south_point $step $step] [list $south_point]]]
set gate_point [pin_point $gate_clock]
set gate_end [list [lindex $gate_point 0] [expr {[lindex $gate_point 1] + 1.0}]]
$gate_clock connect [add_chain $cts(trunk_buffer) clock_gate $core_root \
    [concat [path_points $mux_point $gate_end $step] [list $gate_end]]]

set lane_nets {}
dict for {index pin} $lane_pins {
    set point [pin_point $pin]
    if {$index < 4} {
        set branch $north_point
        set branch_net $north_net
        set end [list [lindex $point 0] [expr {[lindex $point 1] - 2.0}]]
    } else {
        set branch $south_point
        set branch_net $south_net
        set end [list [lindex $point 0] [expr {[lindex $point 1] + 2.0}]]
    }
    set net [add_chain $cts(trunk_buffer) clock_lane$index $branch_net \
        [concat [path_points $branch $end $step $step] [list $end]]]
    $pin connect $net
    dict set lane_nets $index $net
}

# Branch the memory clocks off the lane drivers
# The north lane's memory has its clock pin at its south end, next to the
# south lane's pin, and the other way round, so each memory is fed from
# the lane driver across the spine from its own lane.
dict for {index pin} $sram_pins {
    set point [pin_point $pin]
    set sram_box [[$block findInst u_sram$index/u_ram] getBBox]
    set sram_centre [ord::dbu_to_microns [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]]
    set x [expr {[lindex $point 0] + ([lindex $point 0] < $sram_centre ? -2.0 : 2.0)}]
    set end [list $x [lindex $point 1]]
    set source_lane [expr {($index + 4) % 8}]
    set source_net [dict get $lane_nets $source_lane]
    set source_point [pin_point [dict get $lane_pins $source_lane]]
    set net [add_chain $cts(stage_buffer) clock_sram$index $source_net [list $end]]
    $pin connect $net
}
detailed_placement -max_displacement {110 110}
estimate_parasitics -placement
puts "cts: lane and memory trunk built"

# Balance the lanes, the registers and clk_cfg
# Each lane's flops sit at its pin plus the lane's own mean insertion.
# Every group is brought to the latest of them by adding buffers at its
# root, since buffers can only add delay. Each round adds as many stages
# as the remaining gap holds, and measures again once they are legal.
set insertion [lane_insertion $lane_views/dpc_lane_slow.lib]
set lane_mean [expr {([dict get $insertion min] + [dict get $insertion max]) / 2}]
set stage_count 0
proc group_mean {clock {gated ""}} {
    set values {}
    foreach pin [dict get [clock_sinks $clock] flops] {
        if {$gated ne ""} {
            set net [get_full_name [get_nets -of_objects $pin]]
            set behind [expr {[lsearch -exact $::gated_nets $net] >= 0}]
            if {$behind != $gated} continue
        }
        lappend values [late_arrival $pin]
    }
    return [mean $values]
}

# Collect the nets behind the datapath gate
proc tree_nets {net} {
    set nets [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
    return $nets
}
set gated_nets [tree_nets $gated_root]

# Count the stages that fit a gap without overshooting it
# A stage is added alone once less than two fit, and only when more than
# half of one is missing.
proc stage_count {gap} {
    global cts
    set whole [expr {int(floor($gap / $cts(stage_delay)))}]
    if {$whole >= 2} { return [expr {$whole - 1}] }
    return [expr {$gap > $cts(stage_delay) / 2 ? 1 : 0}]
}

set target 0.0
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    set estimates [dict create core [group_mean clk_core 0] gated [group_mean clk_core 1] cfg [group_mean clk_cfg]]
    dict for {index pin} $lane_pins {
        dict set estimates lane$index [expr {[late_arrival [get_pins u_lane$index/clk]] + $lane_mean}]
    }
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[dict values $estimates]]
        puts [format "cts: balancing to %.1f ps" $target]
    }
    set added 0
    dict for {group estimate} $estimates {
        set stages [stage_count [expr {$target - $estimate}]]
        set point ""
        switch -glob $group {
            core { set loads $core_register_loads }
            gated { set loads [list $gate_clock] }
            cfg { set loads $cfg_register_loads }
            lane* { set loads [list [dict get $lane_pins [string range $group 4 end]]] }
        }
        if {$point eq ""} { set point [pin_point [lindex $loads 0]] }
        for {set stage 0} {$stage < $stages} {incr stage} {
            incr stage_count
            add_stage $cts(stage_buffer) clock_balance_${group}_$stage_count $loads $point
            incr added
        }
    }
    detailed_placement -max_displacement {110 110}
    estimate_parasitics -placement
    puts [format "cts: round %d, %d stages added, %s" $round $added \
        [join [lmap {group estimate} $estimates {format "%s %.0f" $group $estimate}] ", "]]
    if {$added == 0} break
}

# Schedule the memory clocks
# The memories are clocked ahead of the balanced latency by the scheduled
# offset, which gives their address pins hold margin without buffers.
set lane_flops 0
set input [open $scan(lane_report) r]
foreach line [split [read $input] "\n"] {
    if {[llength $line] == 8 && [lindex $line 0] eq "chain"} { incr lane_flops [lindex $line 4] }
}
close $input
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    set balanced [balanced_latency $lane_mean $lane_flops]
    set sram_target [expr {$balanced + $cts(sram_offset)}]
    set added 0
    set offsets {}
    dict for {index pin} $sram_pins {
        set arrival [late_arrival [get_pins u_sram$index/u_ram/clk]]
        lappend offsets [format "%.0f" [expr {$arrival - $balanced}]]
        set stages [stage_count [expr {$sram_target - $arrival}]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            incr stage_count
            add_stage $cts(stage_buffer) clock_balance_sram${index}_$stage_count [list $pin] [pin_point $pin]
            incr added
        }
    }
    detailed_placement -max_displacement {110 110}
    estimate_parasitics -placement
    puts [format "cts: memory round %d, balanced %.1f ps, offsets %s, %d stages added" \
        $round $balanced [join $offsets " "] $added]
    if {$added == 0} break
}
puts "cts: $stage_count balancing stages"

# Legalize the tree
detailed_placement -max_displacement {110 110}
estimate_parasitics -placement
tree_report $report_dir/4_cts_tree.rpt $lane_views/dpc_lane_slow.lib $lane_flops $cts(sram_offset)

# Retime the port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast corner
repair_design
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)

# Legalize
detailed_placement -max_displacement {110 110}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report and save
tree_report $report_dir/4_cts.rpt $lane_views/dpc_lane_slow.lib $lane_flops $cts(sram_offset)
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_paths.txt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $report_dir/4_cts_paths.txt
write_db $top_build/4_cts.odb
puts "cts: wrote $top_build/4_cts.odb"
