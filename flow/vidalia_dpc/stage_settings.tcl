# Vidalia-DPC top settings after placement

# Scan
# Each of the 32 chains takes a share of the top flops and then one lane
# chain. A lockup latch stands wherever a chain passes from one clock tree
# to another.
set scan(chains_per_lane) 4
set scan(lockup_latch) DLLx1_ASAP7_75t_L
set scan(port_buffer) BUFx2_ASAP7_75t_L
set scan(lane_report) build/dpc_lane/reports/scan_chains.txt
set scan(port_chain_buffer) BUFx12f_ASAP7_75t_L
set scan(port_step) 120.0

# Clock tree
set cts(root_buffer) BUFx12f_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(leaf_buffer) BUFx12f_ASAP7_75t_L
set cts(cluster_size) 16
set cts(cluster_diameter) 20
set cts(half_minimum) 8

# Clock wires on M6 and M7
# The trunk crosses most of the die, and M6 and M7 have about 40% less
# resistance than M5. The trees are estimated on M6, the worse of the two.
set cts(wire_layer) M6
set cts(clock_layers) M6-M7

# Lane and memory trunk
# LVT buffers every 100 um keep the clock pin slew low. Groups are balanced
# by adding one stage at a time, until each is within half a stage of its
# target.
set cts(trunk_buffer) BUFx16f_ASAP7_75t_L
set cts(trunk_step) 100.0
set cts(stage_buffer) BUFx4_ASAP7_75t_L
set cts(stage_delay) 30.0
set cts(balance_rounds) 30

# Table memory clocks
# The memories are clocked 100 ps before the balanced latency of every
# clk_core flop, lanes included.
set cts(sram_offset) -100.0

# Repair margins
# The hold buffer cap counts instances. The limit of the specification is
# on area, where a hold buffer is among the smallest cells.
set cts(setup_margin) 10
set cts(hold_margin) 8
set cts(hold_buffer_percent) 30
set cts(slew_margin) 30
set cts(cap_margin) 20

# Hold margin at the AXI and scan inputs
# Sign-off also times these ports in shift mode, against the mean arrival
# of clk_scan over both trees, which lies up to 30 ps ahead of their
# registers' clock. The flow loads the functional mode only, so a minimum
# delay from each of these ports makes hold repair leave that margin. It
# leaves setup as it is.
set cts(input_hold_margin) 35
proc input_hold_margin {} {
    global cts
    set_min_delay $cts(input_hold_margin) -from [get_ports -filter "direction == input" {axi_* scan_in*}]
}

# Slew limit on every pin, lane pins included
# The lane views give their input pins no slew limit, so repair left the
# long broadcast nets from the configuration bank to the lanes alone: in
# the third pass one reached its lane pin with 917 ps of slew and 307 ps of
# wire delay at the slow corner, which the lane view's setup table clamps,
# and flat timing failed inside the lane. A design-wide limit, in the flow
# only, makes repair buffer those nets like any other.
set cts(max_transition) 200
proc design_slew_limit {} {
    global cts
    set_max_transition $cts(max_transition) [current_design]
}

# Keep new cells in the fence where they were put
# The legalizer moves a cell that belongs to no group out of every fence,
# although the fences are inclusive. Repair and hold buffers, which join no
# group, were therefore pushed out of the bank that they serve, up to
# 110 um: in the fourth pass a hold buffer in front of a sample register
# left its fence and added 80 ps to the path. Before each legalization,
# every core cell without a group that stands inside a fence joins that
# fence's group.
proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        # Locked trunk cells stay where the clock stage put them.
        if {[$inst getPlacementStatus] in {LOCKED FIRM}} continue
        lassign [$inst getLocation] x y
        foreach fence $fences {
            lassign $fence group x_low y_low x_high y_high
            if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}
proc legalize {} {
    puts "legalize: [join_fences] cells joined the fence they stand in"
    detailed_placement -max_displacement {110 110}
}

# Hold at the sample inputs
# smp_valid fans out to all 129 sample registers, and their setup and hold
# windows are narrow. At the clock stage of the fourth pass, hold repair
# put one buffer at the root of that tree for 2.5 ps on three registers,
# which cost every sample path 70 ps of setup at the slow corner; its setup
# guard does not see these paths. Here a register that misses hold from the
# sample ports gets a buffer of its own beside its data pin, only where its
# setup slack at the slow corner keeps the setup guard after it, and the
# nets of the sample ports' cone are then kept from the general hold
# repair. A register that fits neither way stays a flow miss.
set cts(leaf_hold_buffer) BUFx2_ASAP7_75t_L
set cts(leaf_setup_guard) 20
# At routing, the sample registers keep 15 ps of hold: in the fourth pass
# the flow met 5 ps at global route and sign-off read -3.0 ps.
set route(sample_hold_margin) 15
proc sample_cone_nets {ports} {
    set block [ord::get_db_block]
    set seen [dict create]
    set queue {}
    foreach port [get_ports $ports] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net ne "NULL"} { lappend queue $net }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return [dict keys $seen]
}
proc hold_at_leaves {ports margin {parasitics placement}} {
    global cts
    set added 0
    set skipped 0
    # Up to three rounds, each buffer adding about 12 ps at the fast corner.
    # Paths are collected first, since an inserted buffer invalidates them.
    for {set round 0} {$round < 3} {incr round} {
        set setup [dict create]
        foreach path [find_timing_paths -from [get_ports $ports] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
            dict set setup [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
        set targets {}
        set skipped 0
        foreach path [find_timing_paths -from [get_ports $ports] -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {![dict exists $setup $name] || [dict get $setup $name] < $cts(leaf_setup_guard)} {
                incr skipped
                continue
            }
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
            lappend targets $name \
                [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        }
        if {![llength $targets]} break
        foreach {name location} $targets {
            insert_buffer -buffer_cell $cts(leaf_hold_buffer) -load_pins [get_pins $name] \
                -buffer_name hold_leaf -net_name hold_leaf_net -location $location
            incr added
        }
        estimate_parasitics -$parasitics
    }
    puts "hold_at_leaves: $added buffers in front of registers fed from $ports, $skipped left for lack of setup slack"
    return $added
}
proc hold_repair_outside {ports args} {
    set nets [get_nets [sample_cone_nets $ports]]
    set_dont_touch $nets
    repair_timing -hold {*}$args
    unset_dont_touch $nets
    puts "hold_repair_outside: [llength $nets] nets of the cone of $ports kept out of hold repair"
}

# Routing
set route(signal_layers) M2-M7
set route(layer_adjustment) 0.25
set route(setup_margin) 5
set route(hold_margin) 5
set route(repair_tns) 20
set route(end_iteration) 64
set route(threads) 8

