# Vidalia-DPC top scan chains

set top_build build/vidalia_dpc
set report_dir $top_build/reports
file mkdir $report_dir
source flow/vidalia_dpc/libraries.tcl
source flow/vidalia_dpc/stage_settings.tcl

read_db $top_build/3_place.odb
read_sdc constraints/vidalia_dpc.func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Read the lane chains
# Each lane chain keeps its own length and polarity. The top adds its own
# flops in front of it.
set lane_lengths {}
set input [open $scan(lane_report) r]
foreach line [split [read $input] "\n"] {
    if {[llength $line] == 8 && [lindex $line 0] eq "chain"} {
        dict set lane_lengths [lindex $line 1] [lindex $line 4]
    }
}
close $input
if {[dict size $lane_lengths] != $scan(chains_per_lane)} {
    error "scan: $scan(lane_report) lists [dict size $lane_lengths] chains, expected $scan(chains_per_lane)"
}

# Collect the top scan flops by clock tree
# The reset synchronizers have no scan twin and stay off the chains.
set tree_of_net {core_clk core prefix_clk core pointer_clk core output_clk core cfg_clk cfg}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    if {![dict exists $tree_of_net $net_name]} {
        error "scan: [$inst getName] is clocked by '$net_name', not a known tree"
    }
    lappend flops [list $inst {*}[centre $inst] [dict get $tree_of_net $net_name]]
}
puts "scan: [llength $flops] top flops"

# Share the flops out by location
# The flops are cut into four slabs from west to east, one for each lane
# column. The south half of a slab feeds the south lane's chains and the
# north half the north lane's, and each half is cut again from west to
# east into four chains.
set columns 4
set chain_flops {}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set column 0} {$column < $columns} {incr column} {
    set slab [lrange $flops [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
    set slab [lsort -integer -index 2 $slab]
    set half [expr {[llength $slab] / 2}]
    foreach lane [list [expr {$column + 4}] $column] part [list [lrange $slab 0 [expr {$half - 1}]] [lrange $slab $half end]] {
        set part [lsort -integer -index 1 $part]
        set count [llength $part]
        for {set n 0} {$n < $scan(chains_per_lane)} {incr n} {
            set share [lrange $part [expr {$n * $count / $scan(chains_per_lane)}] \
                [expr {($n + 1) * $count / $scan(chains_per_lane) - 1}]]
            dict set chain_flops [expr {$lane * $scan(chains_per_lane) + $n}] $share
        }
    }
}

# Order each chain from its port to its lane
# The clk_cfg flops come first and the clk_core flops after them, so a
# chain changes tree at most once before the lane. Within each group the
# nearest flop is taken next.
proc order_group {group start} {
    set order {}
    set here $start
    while {[llength $group]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $group {
            set gap [distance $here [lrange $flop 1 2]]
            if {$best_distance < 0 || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set flop [lindex $group $best]
        lappend order $flop
        set here [lrange $flop 1 2]
        set group [lreplace $group $best $best]
    }
    return $order
}

# Remove the port buffers that placement put on the old direct links
# The RTL joins scan_in[k] straight to its lane. Repair then buffered the
# long net, and those buffers go before the chain is rebuilt.
proc strip_port_path {port_name lane_iterm} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set removed 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            error "scan: $port_name reaches [llength $loads] loads on [$net getName], expected one"
        }
        set load [lindex $loads 0]
        if {$load eq $lane_iterm} {
            $load disconnect
            if {$removed > 0} {
                odb::dbNet_destroy $net
            }
            return $removed
        }
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "scan: $port_name passes [$inst getName], which is no buffer"
        }
        set next [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$removed > 0 || [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set net $next
        incr removed
    }
}

# Add a lockup latch
# The latch is transparent while its clock is low and takes the clock of
# the flop before it, so the next tree sees the bit half a cycle later.
proc lockup_latch {name data_net clock_net location} {
    global scan
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan(lockup_latch)] $name]
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}

# Buffer a port net by design
# The scan pins stand together at the middle of the south edge, while the
# flops of a chain lie over its own lane column, so a chain head can stand
# 380 um from its pin. Repair buffered such a net on its placement estimate,
# and in the release run of d30de88 the router took its last 330 um on low
# metal, 401 ps of slew at the slow corner against 320. Buffers every
# scan(port_step) from the spine's south edge to the head bound each wire,
# and later repair leaves them and the port net as they are. The last net,
# into the head, stays open to hold repair, because the scan inputs need up
# to 35 ps of hold in shift mode.
proc port_chain {chain port_net head} {
    global scan
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan(port_chain_buffer)]
    set port_x [lindex [centre [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]] 0]
    set spine_y [expr {[[[$block findInst u_lane5] getBBox] yMax] + [ord::microns_to_dbu 1.0]}]
    lassign $head head_x head_y
    set step [ord::microns_to_dbu $scan(port_step)]
    set corners [list [list $port_x $spine_y] [list $head_x $spine_y] [list $head_x $head_y]]
    set points [list [lindex $corners 0]]
    set walked 0
    set next $step
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next < $walked + $length} {
            set fraction [expr {double($next - $walked) / $length}]
            lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
            incr next $step
        }
        incr walked $length
    }
    if {[llength $points] > 1 && [distance [lindex $points end] $head] < $step / 2} {
        set points [lrange $points 0 end-1]
    }
    lappend ::port_chain_nets $port_net
    set net $port_net
    set index 0
    foreach point $points {
        set name scan_port_buffer_${chain}_$index
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        if {$index > 0} { lappend ::port_chain_nets $net }
        set net [odb::dbNet_create $block ${name}_y]
        [$inst findITerm Y] connect $net
        lappend ::port_chain_insts $inst
        incr index
    }
    return [list $net $index]
}

# Stitch the chains
set chain_count [expr {8 * $scan(chains_per_lane)}]
set rows {}
set latches {}
set removed 0
set port_buffer_count 0
set port_chain_insts {}
set port_chain_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set lane [expr {$chain / $scan(chains_per_lane)}]
    set lane_chain [expr {$chain % $scan(chains_per_lane)}]
    set lane_inst [$block findInst u_lane$lane]
    set lane_in [$lane_inst findITerm "scan_in\[$lane_chain\]"]
    set lane_out [$lane_inst findITerm "scan_out\[$lane_chain\]"]
    set port_in "scan_in\[$chain\]"
    set port_out "scan_out\[$chain\]"
    set port_point [centre [lindex [[$block findBTerm $port_in] getBPins] 0]]

    # Order the flops
    set share [dict get $chain_flops $chain]
    set cfg_group {}
    set core_group {}
    foreach flop $share {
        if {[lindex $flop 3] eq "cfg"} { lappend cfg_group $flop } else { lappend core_group $flop }
    }
    set order [order_group $cfg_group $port_point]
    set last_point [expr {[llength $order] ? [lrange [lindex $order end] 1 2] : $port_point}]
    lappend order {*}[order_group $core_group $last_point]

    # Free the port and the lane input, and buffer the port net
    incr removed [strip_port_path $port_in $lane_in]
    set head [expr {[llength $order] ? [lrange [lindex $order 0] 1 2] : [centre $lane_in]}]
    lassign [port_chain $chain [[$block findBTerm $port_in] getNet] $head] previous port_buffers
    incr port_buffer_count $port_buffers

    # Join each SI to the QN before it
    set tree ""
    set chain_latches {}
    set previous_flop ""
    foreach flop $order {
        lassign $flop inst x y flop_tree
        if {$tree ne "" && $flop_tree ne $tree} {
            set name "scan_lockup_${chain}_[llength $chain_latches]"
            set clock_net [[$previous_flop findITerm CLK] getNet]
            set previous [lockup_latch $name $previous $clock_net \
                [list [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]]]
            lappend chain_latches $name
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set tree $flop_tree
        set previous_flop $inst
    }

    # Cross into the lane through a latch on the last flop's clock
    set name "scan_lockup_${chain}_lane"
    set lane_point [centre $lane_in]
    set previous [lockup_latch $name $previous [[$previous_flop findITerm CLK] getNet] $lane_point]
    lappend chain_latches $name
    $lane_in connect $previous

    # Drive the output port from the lane
    set out_net [[$block findBTerm $port_out] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        error "scan: $port_out has no driver"
    }
    set driver_input [$driver findITerm A]
    set tie_net [$driver_input getNet]
    $driver_input disconnect
    set lane_net [odb::dbNet_create $block "scan_lane${lane}_out_$lane_chain"]
    $lane_out connect $lane_net
    $driver_input connect $lane_net

    set lane_length [dict get $lane_lengths $lane_chain]
    set length [expr {[llength $order] + $lane_length}]
    lappend rows [list $chain $port_in $port_out $length [llength $order] $lane $lane_chain $lane_length $order $chain_latches]
    lappend latches {*}$chain_latches
    puts [format "scan: chain %2d takes %2d top flops, %d lockup latches, then u_lane%d chain %d (%d flops)" \
        $chain [llength $order] [llength $chain_latches] $lane $lane_chain $lane_length]
}
puts "scan: $removed port buffers removed, $port_buffer_count placed on the scan input nets, [llength $latches] lockup latches added"

# Keep repair off the scan input buffers
# Global connection skips a cell that is kept from changes, so the supplies
# are joined first.
global_connect
foreach inst $port_chain_insts { $inst setDoNotTouch 1 }
foreach net $port_chain_nets { $net setDoNotTouch 1 }

# Remove tie cells left without a load
set idle_ties {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            lappend idle_ties [list $inst $net]
        }
    }
}
foreach tie $idle_ties {
    lassign $tie inst net
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "scan: [llength $idle_ties] idle tie cells removed"

# Write the chain order for the shift simulation
# Every SDFH stage shifts SI to QN inverted and a lockup latch passes its
# input unchanged, so a chain inverts once for each flop it holds.
set output [open $report_dir/scan_chains.txt w]
puts $output "# chain scan_in scan_out flops inversions polarity wire_um"
foreach row $rows {
    lassign $row chain port_in port_out length top_count lane lane_chain lane_length order chain_latches
    set wire 0.0
    set here [centre [lindex [[$block findBTerm $port_in] getBPins] 0]]
    foreach flop $order {
        set point [centre [lindex $flop 0]]
        set wire [expr {$wire + [distance $here $point]}]
        set here $point
    }
    set lane_point [centre [[$block findInst u_lane$lane] findITerm "scan_in\[$lane_chain\]"]]
    set wire [expr {$wire + [distance $here $lane_point]}]
    puts $output [format "chain %d %s %s %d %d %s %.1f" $chain $port_in $port_out $length $length \
        [expr {$length % 2 ? "inverted" : "true"}] [ord::dbu_to_microns [expr {round($wire)}]]]
}
foreach row $rows {
    lassign $row chain port_in port_out length top_count lane lane_chain lane_length order chain_latches
    puts $output ""
    puts $output "# chain $chain, $port_in first: $top_count top flops, lockup latches [join $chain_latches { }], then u_lane$lane/scan_in\[$lane_chain\] to scan_out\[$lane_chain\] ($lane_length flops)"
    foreach flop $order {
        puts $output [[lindex $flop 0] getName]
    }
}
close $output
puts "scan: wrote $report_dir/scan_chains.txt"

# Buffer the long chain nets and legalize
estimate_parasitics -placement
repair_design
legalize
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $top_build/3_scan.odb
puts "scan: wrote $top_build/3_scan.odb"
