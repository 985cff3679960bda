# Top floorplan check

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/vidalia_dpc/3_place.odb"}]
read_db $db_file
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "check: FAIL $message"
}

proc pass {message} {
    puts "check: pass $message"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Die aspect ratio
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {$aspect < 1.5 || $aspect > 1.7} {
    fail [format "die %.2f x %.2f um has aspect %.3f, outside 1.5 to 1.7" $die_width $die_height $aspect]
} else {
    pass [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
}

# Find the macros
set lanes {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dpc_lane" && [regexp {^u_lane(\d)$} [$inst getName] -> index]} {
        dict set lanes $index $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {^u_sram(\d)/} [$inst getName] -> index]} {
        dict set srams $index $inst
    }
}
if {[dict size $lanes] != 8 || [dict size $srams] != 8} {
    fail "found [dict size $lanes] lanes and [dict size $srams] memories, expected 8 of each"
}

# Macro orientations and rows
set middle_y [expr {$die_height / 2}]
dict for {index inst} $lanes {
    set want [expr {$index < 4 ? "R0" : "MX"}]
    set box [$inst getBBox]
    set north [expr {[um [$box yMin]] > $middle_y}]
    if {[$inst getOrient] ne $want} {
        fail "u_lane$index is [$inst getOrient], expected $want"
    } elseif {$north != ($index < 4)} {
        fail "u_lane$index stands in the wrong row"
    } else {
        pass "u_lane$index $want"
    }
}
dict for {index inst} $srams {
    set want [expr {$index < 4 ? "MX" : "MY"}]
    if {[$inst getOrient] ne $want} {
        fail "u_sram$index is [$inst getOrient], expected $want"
    } else {
        pass "u_sram$index $want"
    }
}

# Memories on the spine centre line
set lane_top_south [um [[[dict get $lanes 4] getBBox] yMax]]
set lane_bottom_north [um [[[dict get $lanes 0] getBBox] yMin]]
set spine_centre [expr {($lane_top_south + $lane_bottom_north) / 2}]
dict for {index inst} $srams {
    set box [$inst getBBox]
    set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {abs($centre - $spine_centre) > 1.0} {
        fail [format "u_sram$index centre at y %.2f um, spine centre %.2f um" $centre $spine_centre]
    }
}

# Channels between lanes, at most 12 um
foreach row {{0 1 2 3} {4 5 6 7}} {
    for {set position 0} {$position < 3} {incr position} {
        set west [[dict get $lanes [lindex $row $position]] getBBox]
        set east [[dict get $lanes [lindex $row [expr {$position + 1}]]] getBBox]
        set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
        if {$channel < 0 || $channel > 12.0} {
            fail [format "channel of %.2f um between u_lane%d and u_lane%d" $channel \
                [lindex $row $position] [lindex $row [expr {$position + 1}]]]
        } else {
            pass [format "channel of %.2f um between u_lane%d and u_lane%d" $channel \
                [lindex $row $position] [lindex $row [expr {$position + 1}]]]
        }
    }
}

# Pin sides
# clk_scan and scan_mode stand on the north edge beside the root clock
# muxes, and the chain ports on the south edge.
set sides {
    west {smp_*}
    east {dac_*}
    north {axi_* clk_core clk_cfg clk_scan scan_mode core_rst_n cfg_rst_n}
    south {scan_in* scan_out* scan_en}
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set want $side }
        }
    }
    set pins [$bterm getBPins]
    if {$want eq "" || [llength $pins] == 0} {
        fail "port $name has no expected side or no pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {[$box yMin] <= [$die yMin]} { set side south }
    incr counted
    if {$side ne $want} {
        incr misplaced
        if {$misplaced <= 10} {
            fail "port $name on the [expr {$side eq "" ? "inside" : $side}] side, expected $want"
        }
    }
}
if {$misplaced == 0} {
    pass "$counted ports on their sides"
} elseif {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] further ports off their sides"
}

# Routing layers, M1 to M7 for signals
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            incr high
        }
    }
}
if {$high > 0} {
    fail "$high signal pin or wire shapes above M7"
} else {
    pass "signal pins and wires on M1 to M7"
}

# Scan chains, once they are stitched
# Before stitching every scan flop shifts into itself. Afterwards no flop
# may, and every lockup latch must pass its chain on.
set latches 0
set open_latches 0
set own_loops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr own_loops }
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        incr latches
        if {[[$inst findITerm D] getNet] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} { incr open_latches }
    }
}
if {$latches == 0} {
    pass "chains not stitched yet in $db_file"
} elseif {$own_loops > 0 || $open_latches > 0} {
    fail "$own_loops of $scan_flops scan flops shift into themselves, $open_latches of $latches lockup latches open"
} else {
    pass "$scan_flops scan flops on chains, $latches lockup latches"
}

if {$failures > 0} {
    puts "check: $failures failures in $db_file"
    exit 1
}
puts "check: floorplan of $db_file passes"
