# Vidalia-DPC top clock tree

set top_build build/vidalia_dpc
set report_dir $top_build/reports
file mkdir $report_dir

read_db $top_build/3_scan.odb
source flow/vidalia_dpc/corners.tcl
source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc/tree_report.tcl
read_sdc constraints/vidalia_dpc.func.sdc
input_hold_margin
design_slew_limit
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

# Collect the fixed cells of each row
# Trunk cells are locked on exact sites, so that the legalizer moves the
# placed logic round them and not them into the logic. Taps and earlier
# trunk cells are the only obstacles they must avoid.
proc row_obstacles {} {
    set block [ord::get_db_block]
    set obstacles [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $obstacles
}
set ::obstacles [row_obstacles]
set ::rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc site_free {y x_low x_high} {
    if {![dict exists $::obstacles $y]} { return 1 }
    foreach span [dict get $::obstacles $y] {
        if {$x_low < [lindex $span 1] && $x_high > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Lock a cell on the free site nearest to a point
proc lock_at {inst point} {
    set x [microns [lindex $point 0]]
    set y [microns [lindex $point 1]]
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row $::rows {
        lassign $row x_low y_low x_high y_high orient site
        if {$x_high - $x_low < $width} continue
        set distance [expr {abs(($y_low + $y_high) / 2 - $y)}]
        if {$x < $x_low} {
            set distance [expr {$distance + $x_low - $x}]
        } elseif {$x > $x_high} {
            set distance [expr {$distance + $x - $x_high}]
        }
        lappend candidates [list $distance $row]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign [lindex $candidate 1] x_low y_low x_high y_high orient site
        set start [expr {$x_low + round(double($x - $width / 2 - $x_low) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set left [expr {$start + $shift}]
            if {$left < $x_low || $left + $width > $x_high} continue
            if {![site_free $y_low $left [expr {$left + $width}]]} continue
            $inst setOrient $orient
            $inst setLocation $left $y_low
            $inst setPlacementStatus LOCKED
            dict lappend ::obstacles $y_low [list $left [expr {$left + $width}]]
            return
        }
    }
    error "cts: no free site for [$inst getName] near $point"
}

# Insert a buffer in front of the given loads
proc add_stage {master name loads point {lock 0}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$lock} {
        lock_at $inst $point
    } else {
        place_at $inst $point
    }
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
        lock_at $inst $point
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_${index}_clk]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        incr index
    }
    return $net
}

# Points every step along a line through the given corners
# A point within half a step of the last corner is left out, because the
# chains put a buffer at the end anyway.
proc route_points {corners step {first 4.0}} {
    set points {}
    set walked 0.0
    set next $first
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next < $walked + $length} {
            set fraction [expr {($next - $walked) / $length}]
            lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
            set next [expr {$next + $step}]
        }
        set walked [expr {$walked + $length}]
    }
    if {[llength $points]} {
        lassign [lindex $points end] x0 y0
        lassign [lindex $corners end] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) < $step / 2} { set points [lrange $points 0 end-1] }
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
set spine_middle [expr {($north_edge + $south_edge) / 2}]

# Undo clones of the root muxes and the bank gates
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
        if {[regexp {^clone_[0-9]+_(u_(core|cfg)_clock_mux/u_mux|u_(prefix|pointer|output)_gate/u_icg|u_sram[0-7]/u_clock_gate/u_icg)$} [$inst getName] -> original]} {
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
        foreach cell {u_mux u_select} x [list [expr {$channel_x - 1.5}] [expr {$channel_x + 0.5}]] {
            set inst [$block findInst $mux/$cell]
            if {[$inst getPlacementStatus] ne "LOCKED"} {
                lock_at $inst [list $x [expr {$mux_y + $offset}]]
            }
        }
    }
}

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
place_muxes
puts [format "cts: root muxes locked in the channel at x %.2f um, %d port buffers removed" $channel_x $stripped]

# Buffer the bare ports
# Placement repair left some ports on logic cells directly. Each gets a
# buffer at its pin, so that the outside driver and load end there. The
# clk_core and clk_cfg ports stay on their one root mux each. clk_scan
# feeds both muxes and gets an LVT buffer of the trunk's stage size: since
# it moved beside the muxes, no wire buffer stands on it, and sign-off
# wants a buffer at every port that switches.
set core_box [$block getCoreArea]
proc port_point {bterm} {
    global core_box
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - 2000)}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk_core clk_cfg}} continue
    set iterms [$net getITerms]
    set buffered 1
    foreach iterm $iterms {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {!$buffered} { lappend bare $bterm }
}
foreach bterm $bare {
    set net [$bterm getNet]
    set name [string map {[ _ ] _} [$bterm getName]]
    set master [expr {$name eq "clk_scan" ? $cts(stage_buffer) : $scan(port_buffer)}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] port_buffer_$name]
    place_at $buffer [port_point $bterm]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
}
puts "cts: [llength $bare] bare ports buffered"

# Take the lanes and memories off the tree
# The tree builder would put them on one macro tree with a coarse offset.
# They are joined again below on a trunk of their own, timed against the
# built register trees. Each memory is clocked through its own clock gate,
# which drives the memory's clock pin alone, so the gate's clock pin is
# the memory branch's end.
set lane_pins {}
set sram_pins {}
set sram_gates {}
for {set index 0} {$index < 8} {incr index} {
    set lane_pin [[$block findInst u_lane$index] findITerm clk]
    set sram_gate [$block findInst u_sram$index/u_clock_gate/u_icg]
    if {$sram_gate eq "NULL"} { error "cts: u_sram$index has no clock gate" }
    set gated [[$sram_gate findITerm GCLK] getNet]
    set gated_loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend gated_loads [[$iterm getInst] getName] }
    }
    if {$gated_loads ne [list u_sram$index/u_ram]} {
        error "cts: u_sram$index clock gate drives $gated_loads, not the memory alone"
    }
    set sram_pin [$sram_gate findITerm CLK]
    dict set sram_gates $index $sram_gate
    $lane_pin disconnect
    $sram_pin disconnect
    dict set lane_pins $index $lane_pin
    dict set sram_pins $index $sram_pin
}

# Take the lane lockup latches off the tree too
# Each stands at its lane's scan input, away from the flop whose clock it
# took, and the builder hung such lone sinks on upper branches with slow
# edges. Clocked from the lane's own trunk net instead, the latch opens half
# a cycle after the lane's flops capture and closes as they capture the
# next bit, so shift keeps its hold margin on both sides.
set lane_latches [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^scan_lockup_\d+_lane$} [$inst getName]]} continue
    set lane ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[regexp {^u_lane(\d)$} [[$iterm getInst] getName] -> index]} { set lane $index }
    }
    if {$lane eq ""} {
        error "cts: [$inst getName] drives no lane"
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    dict lappend lane_latches $lane $clock_pin
}
set core_root [[[$block findInst u_core_clock_mux/u_mux] findITerm Y] getNet]
set cfg_root [[[$block findInst u_cfg_clock_mux/u_mux] findITerm Y] getNet]

# Take the bank gates off the tree too
# Each gate moves to the middle of its own registers inside its fence and
# is fed by a trunk chain of its own. Without a clock at a gate the builder
# also leaves it whole, where it would otherwise clone it and leave the
# clone's registers without a tree.
proc root_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc loads_centre {loads} {
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [pin_point $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
set gates [dict create]
foreach bank {prefix pointer output} {
    set gate [$block findInst u_${bank}_gate/u_icg]
    set root [[$gate findITerm GCLK] getNet]
    set loads [root_loads $root]
    lassign [loads_centre $loads] x y
    lock_at $gate [list $x $y]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    set root_buffer [add_stage $cts(trunk_buffer) clock_root_$bank $loads \
        [list [expr {$x + 2.0}] $y] 1]
    dict set gates $bank [dict create gate $gate clock $clock_pin root [[$root_buffer findITerm Y] getNet]]
    puts [format "cts: %s gate at %.1f %.1f um with %d registers" $bank $x $y [llength $loads]]
}

# Drive the clk_core trunk from a buffer beside the mux
# The mux is an AO22, too weak to drive the trunk and the register root
# over the channel wires.
set driver [add_stage $cts(trunk_buffer) clock_driver_core [root_loads $core_root] \
    [list [expr {$channel_x - 1.5}] [expr {$mux_y - 1.35 * 2}]] 1]
set core_trunk [[$driver findITerm Y] getNet]

# Buffer the register roots beside the muxes
# The builder starts from these buffers. Started from a mux, it clones the
# mux and leaves the clone's registers without a tree.
set core_register_root [[add_stage $cts(trunk_buffer) clock_root_core [root_loads $core_trunk] \
    [list [expr {$channel_x + 1.5}] [expr {$mux_y - 1.35 * 2}]] 1] findITerm Y]
set cfg_register_root [[add_stage $cts(trunk_buffer) clock_root_cfg [root_loads $cfg_root] \
    [list [expr {$channel_x + 1.5}] [expr {$mux_y - 1.35}]] 1] findITerm Y]

# Split each register root into a north and a south half
# The banks sit in two clusters, one at each lane row, so a single tree
# from the middle of the spine took two long, slow levels to reach them.
# Each half gets a buffer of its own at the middle of its registers, and
# the builder starts from there.
proc split_root {name net} {
    global cts spine_middle
    set halves [dict create north {} south {}]
    foreach iterm [root_loads $net] {
        set half [expr {[lindex [pin_point $iterm] 1] > $spine_middle ? "north" : "south"}]
        dict lappend halves $half $iterm
    }
    if {[llength [dict get $halves north]] < $cts(half_minimum) || [llength [dict get $halves south]] < $cts(half_minimum)} {
        return [list [$net getName]]
    }
    set nets {}
    dict for {half loads} $halves {
        set buffer [add_stage $cts(trunk_buffer) clock_${name}_$half $loads [loads_centre $loads] 1]
        lappend nets [[[$buffer findITerm Y] getNet] getName]
    }
    return $nets
}

# Build the register trees
# LVT buffers only, with small clusters that keep every leaf net short.
# Without the list of roots the builder would also buffer the clock port
# ahead of the muxes.
set register_roots [concat [split_root core [$core_register_root getNet]] [split_root cfg [$cfg_register_root getNet]]]
dict for {bank gate} $gates {
    lappend register_roots {*}[split_root $bank [dict get $gate root]]
}
puts "cts: register trees start at [llength $register_roots] roots"
legalize
clock_tree_synthesis \
    -clk_nets $register_roots \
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


# Record the register tree roots
set core_register_loads [root_loads [$core_register_root getNet]]
set cfg_register_loads [root_loads [$cfg_register_root getNet]]

# Build the lane trunk
# Two chains run down the channel from the driver, one to a hub at the
# north lane row and one to a hub at the south lane row. From each hub one
# chain runs along the spine to each lane pin of that row, with a buffer
# every step and one beside the pin.
set step $cts(trunk_step)
set driver_point [pin_point [$driver findITerm Y]]
set north_point [list $channel_x [expr {$north_edge - 3.0}]]
set south_point [list $channel_x [expr {$south_edge + 3.0}]]
set north_net [add_chain $cts(trunk_buffer) clock_trunk_north $core_trunk \
    [concat [route_points [list $driver_point $north_point] $step $step] [list $north_point]]]
set south_net [add_chain $cts(trunk_buffer) clock_trunk_south $core_trunk \
    [concat [route_points [list $driver_point $south_point] $step $step] [list $south_point]]]

# Feed each bank gate along the spine
# The chain goes down the channel first and then along the spine under
# the north lanes, because no horizontal layer is free over a lane.
dict for {bank gate} $gates {
    set clock_pin [dict get $gate clock]
    set gate_point [pin_point [[dict get $gate gate] findITerm CLK]]
    set gate_end [list [expr {[lindex $gate_point 0] - 2.0}] [lindex $gate_point 1]]
    set corners [list $driver_point $north_point \
        [list [lindex $gate_end 0] [lindex $north_point 1]] $gate_end]
    $clock_pin connect [add_chain $cts(trunk_buffer) clock_gate_$bank $core_trunk \
        [concat [route_points $corners $step] [list $gate_end]]]
}

set lane_nets {}
dict for {index pin} $lane_pins {
    set point [pin_point $pin]
    if {$index < 4} {
        set branch $north_point
        set branch_net $north_net
        set end [list [lindex $point 0] [expr {[lindex $point 1] - 2.5}]]
    } else {
        set branch $south_point
        set branch_net $south_net
        set end [list [lindex $point 0] [expr {[lindex $point 1] + 2.5}]]
    }
    set net [add_chain $cts(trunk_buffer) clock_lane$index $branch_net \
        [concat [route_points [list $branch $end] $step $step] [list $end]]]
    $pin connect $net
    # The latches get a stage of their own at their middle. Hung on the
    # trunk net itself, the wire from the lane pin to the farthest latch
    # left 62 ps of slew at its clock pin at the typical corner (limit 60)
    # in the third pass. The stage delays the latches by about 15 ps, far
    # inside the half cycle that a lockup latch has on either side.
    if {[dict exists $lane_latches $index]} {
        set latch_pins [dict get $lane_latches $index]
        foreach clock_pin $latch_pins { $clock_pin connect $net }
        add_stage $cts(stage_buffer) clock_lockup_lane$index $latch_pins [loads_centre $latch_pins] 1
    }
    dict set lane_nets $index $net
}

# Branch the memory clocks off the lane drivers
# The north lane's memory has its clock pin at its south end, next to the
# south lane's pin, and the other way round, so each memory is fed from
# the lane driver across the spine from its own lane.
# Each memory's clock gate is locked beside the memory's clock pin, and the
# branch's last buffer next to it.
dict for {index pin} $sram_pins {
    set ram_pin [[$block findInst u_sram$index/u_ram] findITerm clk]
    set point [pin_point $ram_pin]
    set sram_box [[$block findInst u_sram$index/u_ram] getBBox]
    set sram_centre [ord::dbu_to_microns [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]]
    set x [expr {[lindex $point 0] + ([lindex $point 0] < $sram_centre ? -2.5 : 2.5)}]
    set end [list $x [lindex $point 1]]
    lock_at [dict get $sram_gates $index] $end
    set source_lane [expr {($index + 4) % 8}]
    set source_net [dict get $lane_nets $source_lane]
    set net [add_chain $cts(stage_buffer) clock_sram$index $source_net [list $end]]
    $pin connect $net
}
legalize
estimate_parasitics -placement
puts "cts: lane, memory and gate trunk built"

# Balance the lanes, the registers and clk_cfg
# Each lane's flops sit at its pin plus the lane's own mean insertion.
# Every group is brought to the latest of them by adding buffers at its
# root, since buffers can only add delay. Each round adds as many stages
# as the remaining gap holds, and measures again once they are legal.
set insertion [lane_insertion $lane_views/dpc_lane_slow.latency]
set lane_mean [dict get $insertion mean]
set stage_count 0

# Collect the nets of a register tree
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
set bank_of_net [dict create]
dict for {bank gate} $gates {
    foreach net [tree_nets [dict get $gate root]] { dict set bank_of_net $net $bank }
}

# Mean latency of each register group
# A clk_core register behind a bank gate counts for its bank, and every
# other one for the ungated group.
proc group_means {} {
    set values [dict create]
    foreach pin [dict get [clock_sinks clk_core] flops] {
        set net [get_full_name [get_nets -of_objects $pin]]
        set group [expr {[dict exists $::bank_of_net $net] ? [dict get $::bank_of_net $net] : "core"}]
        dict lappend values $group [late_arrival $pin]
    }
    foreach pin [dict get [clock_sinks clk_cfg] flops] {
        dict lappend values cfg [late_arrival $pin]
    }
    set means [dict create]
    dict for {group list} $values { dict set means $group [mean $list] }
    return $means
}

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
    set estimates [group_means]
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
            prefix - pointer - output { set loads [list [dict get $gates $group clock]] }
            cfg { set loads $cfg_register_loads }
            lane* { set loads [list [dict get $lane_pins [string range $group 4 end]]] }
        }
        if {$point eq ""} { set point [pin_point [lindex $loads 0]] }
        for {set stage 0} {$stage < $stages} {incr stage} {
            incr stage_count
            add_stage $cts(stage_buffer) clock_balance_${group}_$stage_count $loads $point 1
            incr added
        }
    }
    legalize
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
            add_stage $cts(stage_buffer) clock_balance_sram${index}_$stage_count [list $pin] [pin_point $pin] 1
            incr added
        }
    }
    legalize
    estimate_parasitics -placement
    puts [format "cts: memory round %d, balanced %.1f ps, offsets %s, %d stages added" \
        $round $balanced [join $offsets " "] $added]
    if {$added == 0} break
}
puts "cts: $stage_count balancing stages"

# Legalize the tree
legalize
estimate_parasitics -placement
tree_report $report_dir/4_cts_tree.rpt $lane_views/dpc_lane_slow.latency $lane_flops $cts(sram_offset)

# Freeze the clock network
source flow/common/clock_freeze.tcl
freeze_clock_network {clk_core clk_cfg clk_scan}

# Save the tree stage
write_db $top_build/4_tree.odb
puts "cts: wrote $top_build/4_tree.odb"
