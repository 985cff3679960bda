# Vidalia-DPC ECO patch and placement

package require json
source flow/vidalia_dpc/stage_settings.tcl
source flow/vidalia_dpc_eco/compare.tcl
source flow/vidalia_dpc_eco/folders.tcl

file mkdir $report_dir
foreach name {ECO_START_CHAINS ECO_PATCH_JSON} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "patch: $name is not set or cannot be read"
    }
}
set start_chains $::env(ECO_START_CHAINS)
set patch_file $::env(ECO_PATCH_JSON)

read_db $start_file
set db [ord::get_db]
set block [ord::get_db_block]
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] [$inst getPlacementStatus]
}
puts "patch: [dict size $start_names] start cells in $start_file"

# Read the patch
set channel [open $patch_file]
set patch [json::json2dict [read $channel]]
close $channel
foreach key {instance cells_added pins_reconnected cells_dead counts} {
    if {![dict exists $patch $key]} { error "patch: $patch_file has no $key" }
}
set registers 0
foreach cell [dict get $patch cells_added] {
    if {[dict get $cell register]} { incr registers }
}
foreach {key count} [list cells_added [llength [dict get $patch cells_added]] registers_added $registers \
        pins_reconnected [llength [dict get $patch pins_reconnected]] cells_dead [llength [dict get $patch cells_dead]]] {
    if {[dict get $patch counts $key] != $count} {
        error "patch: $patch_file counts $key as [dict get $patch counts $key] but lists $count"
    }
}
set module [dict get $patch instance]
puts "patch: $patch_file adds [llength [dict get $patch cells_added]] cells ($registers registers) to $module,\
    reconnects [llength [dict get $patch pins_reconnected]] pins and removes [llength [dict get $patch cells_dead]] cells"

# Names in the database
# The start database keeps the brackets of a synthesized register's name
# escaped (stage_data\[92\]), so a new register takes that form too.
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
}
proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name] [string map {\\\[ \[ \\\] \]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "patch: no instance $name"
}
proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $inst_name has no pin $pin" }
    return $iterm
}

# Find the fence of the changed module
# The fence is the group that holds most of the module's start cells.
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match "$module/*" [$inst getName]] && [$inst getGroup] ne "NULL"} {
        dict incr members [[$inst getGroup] getName]
    }
}
if {![dict size $members]} { error "patch: no start cell of $module is in a fence" }
set fence_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $members] 0]
set group [$block findGroup $fence_name]
set fence_box [lindex [[$group getRegion] getBoundaries] 0]
puts [format "patch: %s is in fence %s, %.3f %.3f to %.3f %.3f um" $module $fence_name \
    [ord::dbu_to_microns [$fence_box xMin]] [ord::dbu_to_microns [$fence_box yMin]] \
    [ord::dbu_to_microns [$fence_box xMax]] [ord::dbu_to_microns [$fence_box yMax]]]

# Resolve a reference to a net
# A constant gets one tie cell of its own for the whole patch.
set touched [dict create]
set new_insts {}
set ties [dict create]
proc ref_net {ref} {
    global block db touched ties new_insts group eco_name
    if {[dict exists $ref new]} {
        set name [dict get $ref new]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    } elseif {[dict exists $ref pin]} {
        set path [dict get $ref pin]
        set split [string last / $path]
        set iterm [find_iterm [string range $path 0 [expr {$split - 1}]] [string range $path [expr {$split + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "patch: $path has no net" }
    } elseif {[dict exists $ref const]} {
        set value [dict get $ref const]
        if {![dict exists $ties $value]} {
            set master [$db findMaster [dict get {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L} $value]]
            set name ${eco_name}_[dict get {0 tie_low 1 tie_high} $value]
            set tie [odb::dbInst_create $block $master $name]
            $group addInst $tie
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [dict get {0 L 1 H} $value]] connect $net
            lappend new_insts $tie
            dict set ties $value $net
        }
        set net [dict get $ties $value]
    } else {
        error "patch: unknown reference $ref"
    }
    dict set touched [$net getName] 1
    return $net
}

# Create the new cells
# A register takes its scan twin. Its clock, scan enable and scan input
# are connected once it is placed.
set new_registers {}
set clock_refs [dict create]
foreach cell [dict get $patch cells_added] {
    set name [dict get $cell name]
    if {![string match "$module/*" $name]} { error "patch: $name is outside $module" }
    set master_name [dict get $cell master]
    if {[dict get $cell register]} {
        if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
            error "patch: register $name is a $master_name, which has no scan twin"
        }
        set master_name SDF${edge}x${drive}_$flavour
        set name [escaped $name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "patch: no cell $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "patch: $name is already in the start database" }
    set inst [odb::dbInst_create $block $master $name]
    $group addInst $inst
    lappend new_insts $inst
    dict for {pin ref} [dict get $cell connections] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "patch: $master_name has no pin $pin" }
        if {[dict get $cell register] && $pin eq "CLK"} {
            dict set clock_refs $name [ref_net $ref]
            continue
        }
        $iterm connect [ref_net $ref]
    }
    if {[dict get $cell register]} {
        if {![dict exists $clock_refs $name]} { error "patch: register $name has no clock" }
        lappend new_registers $inst
    }
}
puts "patch: created [llength $new_insts] cells, [dict size $ties] of them tie cells"

# Reconnect the changed pins
foreach change [dict get $patch pins_reconnected] {
    set iterm [find_iterm [dict get $change inst] [dict get $change pin]]
    set net [ref_net [dict get $change to]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
}

# Remove the dead cells
proc remove_cell {inst} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
foreach name [dict get $patch cells_dead] {
    set inst [find_inst $name]
    if {![dict exists $start_names [$inst getName]]} { error "patch: dead cell $name is no start cell" }
    remove_cell $inst
}

# Sweep the layout cells left behind
# Buffers, inverters and tie cells that placement and repair added have no
# counterpart in the synthesized netlists. One whose input lost its driver,
# or whose output lost every load, goes with the dead logic. Any other cell
# left so is an error in the patch.
proc net_terms {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    return [list $drivers $loads]
}
proc layout_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} { return 1 }
    if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs <= 1 && $outputs == 1}]
}
set swept {}
set unloaded_new {}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset touched $name
            continue
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            dict unset touched $name
            set changed 1
            continue
        }
        lassign [net_terms $net] drivers loads
        set idle {}
        if {$drivers == 0} {
            foreach iterm [$net getITerms] { lappend idle [$iterm getInst] }
        } elseif {$loads == 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend idle [$iterm getInst] }
            }
        }
        foreach inst $idle {
            if {$inst in $new_insts} {
                if {$inst ni $unloaded_new} { lappend unloaded_new $inst }
                continue
            }
            if {![layout_cell $inst]} {
                error "patch: [$inst getName] is left [expr {$drivers ? "without a load" : "undriven"}] on $name, and the patch keeps it"
            }
            lappend swept [$inst getName]
            remove_cell $inst
            set changed 1
        }
    }
}
foreach inst $unloaded_new {
    puts "patch: warning: new cell [$inst getName] drives no load"
}
puts "patch: [llength $swept] layout buffers and tie cells swept with the dead logic"

# Find where each new cell wants to stand
# Each cell goes to the centroid of the cells on its nets. Clock, scan and
# nets of more than 32 pins are left out, since they span the spine. Cells
# that reach only other new cells take their place over a few rounds, and a
# cell with no neighbour at all takes the centroid of its module.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {$neighbour in $new_insts} {
                    if {![dict exists $targets [$neighbour getName]]} continue
                    lassign [dict get $targets [$neighbour getName]] x y
                } else {
                    lassign [inst_centre $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match "$module/*" [$inst getName]] && $inst ni $new_insts} {
        lassign [inst_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
set module_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Put each new cell at its target inside the fence
foreach inst $new_insts {
    set target [expr {[dict exists $targets [$inst getName]] ? [dict get $targets [$inst getName]] : $module_centre}]
    lassign $target x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2.0, [$fence_box xMin]), [$fence_box xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2.0, [$fence_box yMin]), [$fence_box yMax] - [$master getHeight])}]
    $inst setOrient R0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
# Every start cell is locked for the legalizer and gets its own status
# back afterwards, so that only new cells can take a site.
foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {40 40}
foreach inst [$block getInsts] {
    if {$inst ni $new_insts} {
        $inst setPlacementStatus [dict get $start_names [$inst getName]]
    }
}
foreach inst $new_insts {
    set box [$inst getBBox]
    if {[$box xMin] < [$fence_box xMin] || [$box xMax] > [$fence_box xMax]
            || [$box yMin] < [$fence_box yMin] || [$box yMax] > [$fence_box yMax]} {
        error "patch: [$inst getName] is placed outside fence $fence_name"
    }
}

# Follow a clock net up to the root of its tree
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [$net getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![layout_cell $driver]} { return [$net getName] }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return [$net getName] }
        set net $input
    }
}

# Clock each new register from the nearest leaf of its tree
# A leaf takes at most two sinks more than the fullest leaf of the tree had,
# so that six new registers side by side spread over three leaves.
set leaves [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict lappend leaves [[$clock getNet] getName] $inst
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set root_of [dict create]
dict for {name sinks} $leaves {
    dict set root_of $name [clock_root [$block findNet $name]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set register_tree [dict create]
foreach inst $new_registers {
    set root [clock_root [dict get $clock_refs [$inst getName]]]
    set fullest 0
    dict for {name sinks} $leaves {
        if {[dict get $root_of $name] eq $root} { set fullest [expr {max($fullest, [llength $sinks])}] }
    }
    set here [inst_centre $inst]
    set best ""
    set best_distance 1e12
    dict for {name sinks} $leaves {
        if {[dict get $root_of $name] ne $root || [llength $sinks] >= $fullest + 2} continue
        foreach sink $sinks {
            set gap [distance $here [inst_centre $sink]]
            if {$gap < $best_distance} {
                set best $name
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} { error "patch: no leaf of tree $root can take [$inst getName]" }
    set net [$block findNet $best]
    [$inst findITerm CLK] connect $net
    dict set touched $best 1
    dict lappend leaves $best $inst
    dict set register_tree [$inst getName] $root
    puts [format "patch: %s clocked from %s (tree %s), %.1f um from its nearest sink" [$inst getName] $best $root \
        [ord::dbu_to_microns [expr {round($best_distance)}]]]
}

# Join each new register to the scan enable of its nearest scan flop
foreach inst $new_registers {
    set here [inst_centre $inst]
    set best ""
    set best_distance 1e12
    foreach flop $scan_flops {
        set gap [distance $here [inst_centre $flop]]
        if {$gap < $best_distance} {
            set best $flop
            set best_distance $gap
        }
    }
    set net [[$best findITerm SE] getNet]
    [$inst findITerm SE] connect $net
    dict set touched [$net getName] 1
}

# Read the start chains
set chain_lines [dict create]
set chain_heads [dict create]
set chain_order [dict create]
set header ""
set channel [open $start_chains]
set chain -1
foreach line [split [read $channel] "\n"] {
    if {[string match "# chain scan_in*" $line]} {
        set header $line
    } elseif {[llength $line] == 8 && [lindex $line 0] eq "chain"} {
        dict set chain_lines [lindex $line 1] $line
    } elseif {[regexp {^# chain (\d+), } $line -> chain]} {
        dict set chain_heads $chain $line
        dict set chain_order $chain {}
    } elseif {$chain >= 0 && [string trim $line] ne ""} {
        dict lappend chain_order $chain [string trim $line]
    }
}
close $channel
if {[dict size $chain_lines] != 8 * $scan(chains_per_lane)} {
    error "patch: $start_chains lists [dict size $chain_lines] chains"
}

# The scan input that follows a flop: the SI of the next flop, or the D of
# the lockup latch where the chain changes tree or enters its lane
proc scan_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* [$master getName]] && $pin eq "SI") || ([string match DLL* [$master getName]] && $pin eq "D")} {
            lappend found $iterm
        }
    }
    return $found
}

# Put the new registers on a chain
# The registers of one tree go in one run after a start flop of the same
# module and tree, where they add the least wire: the run starts at that
# flop, takes the nearest register next, and ends at the flop's old
# successor. Each SDFH stage inverts, so an even number of registers keeps
# the chain's polarity.
set inserted [dict create]
set by_tree [dict create]
foreach inst $new_registers {
    dict lappend by_tree [dict get $register_tree [$inst getName]] $inst
}
dict for {root group_registers} $by_tree {
    set best ""
    set best_cost 1e12
    dict for {chain names} $chain_order {
        foreach name $names {
            if {![string match "$module/*" $name]} continue
            set flop [$block findInst $name]
            if {$flop eq "NULL"} continue
            if {[dict get $root_of [[[$flop findITerm CLK] getNet] getName]] ne $root} continue
            set successor [scan_successor $flop]
            if {[llength $successor] != 1} continue
            set here [inst_centre $flop]
            set end [inst_centre [$successor getInst]]
            set left $group_registers
            set order {}
            set cost 0.0
            while {[llength $left]} {
                set nearest 0
                set nearest_gap 1e12
                set index 0
                foreach register $left {
                    set gap [distance $here [inst_centre $register]]
                    if {$gap < $nearest_gap} {
                        set nearest $index
                        set nearest_gap $gap
                    }
                    incr index
                }
                set register [lindex $left $nearest]
                lappend order $register
                set cost [expr {$cost + $nearest_gap}]
                set here [inst_centre $register]
                set left [lreplace $left $nearest $nearest]
            }
            set cost [expr {$cost + [distance $here $end] - [distance [inst_centre $flop] $end]}]
            if {$cost < $best_cost} {
                set best [list $chain $flop $successor $order]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { error "patch: no chain has a flop of $module on tree $root" }
    lassign $best chain flop successor order
    set previous [[$flop findITerm QN] getNet]
    foreach register $order {
        [$register findITerm SI] connect $previous
        dict set touched [$previous getName] 1
        set previous [[$register findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$register getName]_qn]
            [$register findITerm QN] connect $previous
        }
    }
    set old [$successor getNet]
    $successor disconnect
    $successor connect $previous
    dict set touched [$old getName] 1
    dict set touched [$previous getName] 1
    dict set inserted $chain [list [$flop getName] [lmap register $order {$register getName}]]
    puts [format "patch: chain %d takes %d registers after %s, before %s/%s, %.1f um more wire" $chain [llength $order] \
        [$flop getName] [[$successor getInst] getName] [[$successor getMTerm] getName] \
        [ord::dbu_to_microns [expr {round($best_cost)}]]]
}

# Write the chains for the shift simulation
# A changed chain gets its length, polarity and wire again, the wire
# measured as the scan stage measures it.
set output [open $report_dir/scan_chains.txt w]
puts $output $header
dict for {chain line} $chain_lines {
    if {[dict exists $inserted $chain]} {
        lassign [dict get $inserted $chain] after names
        set order {}
        foreach name [dict get $chain_order $chain] {
            lappend order $name
            if {$name eq $after} { lappend order {*}$names }
        }
        dict set chain_order $chain $order
        lassign $line - - port_in port_out length
        set length [expr {$length + [llength $names]}]
        regexp {u_lane(\d)/scan_in\[(\d)\]} [dict get $chain_heads $chain] -> lane lane_chain
        set bpin [lindex [[$block findBTerm $port_in] getBPins] 0]
        set here [inst_centre $bpin]
        set wire 0.0
        foreach name $order {
            set point [inst_centre [$block findInst $name]]
            set wire [expr {$wire + [distance $here $point]}]
            set here $point
        }
        set lane_point [inst_centre [[$block findInst u_lane$lane] findITerm "scan_in\[$lane_chain\]"]]
        set wire [expr {$wire + [distance $here $lane_point]}]
        set line [format "chain %d %s %s %d %d %s %.1f" $chain $port_in $port_out $length $length \
            [expr {$length % 2 ? "inverted" : "true"}] [ord::dbu_to_microns [expr {round($wire)}]]]
        regexp {first: (\d+) top flops} [dict get $chain_heads $chain] -> top_count
        dict set chain_heads $chain [regsub {first: \d+ top flops} [dict get $chain_heads $chain] \
            "first: [expr {$top_count + [llength $names]}] top flops"]
    }
    puts $output $line
}
dict for {chain head} $chain_heads {
    puts $output ""
    puts $output $head
    foreach name [dict get $chain_order $chain] { puts $output $name }
}
close $output
puts "patch: wrote $report_dir/scan_chains.txt"

# Connect the supplies and check the placement
global_connect
check_placement -verbose

# Compare every start cell with the start database
set result [check_start_cells patch $start_file]
set removed [dict get $result removed]

# Report the change
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "patch: added %s %s at %.3f %.3f um %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
}
foreach name $removed {
    puts "patch: removed $name"
}
set nets {}
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { lappend nets $name }
}
set channel [open $report_dir/5_patch_nets.txt w]
foreach name $nets { puts $channel $name }
close $channel
puts "patch: cells added [llength $new_insts], cells removed [llength $removed], cells moved 0,\
    pins reconnected [llength [dict get $patch pins_reconnected]], nets to route [llength $nets]"

write_db $eco_build/5_patch.odb
puts "patch: wrote $eco_build/5_patch.odb"
