# Vidalia-DPC placement picture boxes

# Check the inputs
foreach variable {PICTURE_DB PICTURE_BOXES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts stderr "picture: $variable is not set"
        exit 1
    }
}
set database $::env(PICTURE_DB)
set boxes_file $::env(PICTURE_BOXES)
if {![file readable $database]} {
    puts stderr "picture: cannot read $database"
    exit 1
}

# Load the database
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts stderr "picture: $database holds no block"
    exit 1
}
puts "picture: read [$block getName] from $database"

proc write_box {channel kind name box} {
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Write the outlines
set channel [open $boxes_file w]
write_box $channel die [$block getName] [$block getDieArea]
write_box $channel core [$block getName] [$block getCoreArea]

# Write the fences
set fence_count 0
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        write_box $channel fence [$region getName] $box
        incr fence_count
    }
}

# Find the clock cells
# The database holds no clock definitions, so a clock net is any net that
# reaches a clock pin, and its drivers are clock cells. Buffers higher up a
# built tree drive no clock pin and are found by name instead.
set clock_cells {}
foreach net [$block getNets] {
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked]} {
            set clocked 1
            break
        }
    }
    if {!$clocked} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

# Sort the instances
# Repair and clock buffers are matched on the last part of their name,
# because the tools that insert them put them in the hierarchy of the net
# that they drive (u_output_bank/place12 for example).
set modules {u_prefix/* prefix u_pointer/* pointer u_config/* config u_axi_slave/* axi_slave
    u_output_bank/* output_bank u_sram*/* memory_wrapper}
set repair_pattern {^(hold|rebuffer|split|wire|input|output|place|load_slew|max_cap|max_length|fanout)}
set counts {}
set cell_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set type [$master getType]
    if {![$inst isPlaced]} {
        continue
    }

    if {[$master getName] eq "dpc_lane"} {
        write_box $channel lane $name [$inst getBBox]
        dict incr counts lane
        continue
    }
    if {[$master getName] eq "fakeram_256x128"} {
        write_box $channel sram $name [$inst getBBox]
        dict incr counts sram
        continue
    }
    if {[$master isBlock]} {
        write_box $channel block $name [$inst getBBox]
        dict incr counts block
        continue
    }

    set leaf [lindex [split $name /] end]
    if {[$master isFiller] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set category tap_fill
    } elseif {[dict exists $clock_cells $name] || [regexp {^(clock_|cts|clkbuf)} $leaf]} {
        set category clock
    } elseif {[regexp $repair_pattern $leaf]} {
        set category repair
    } else {
        set category other
        foreach {pattern label} $modules {
            if {[string match $pattern $name]} {
                set category $label
                break
            }
        }
    }
    write_box $channel cell $category [$inst getBBox]
    dict incr counts $category
    incr cell_count
}
close $channel

# Report the counts
foreach category [lsort [dict keys $counts]] {
    puts [format "picture: %-15s %6d" $category [dict get $counts $category]]
}
puts "picture: $fence_count fence boxes"
if {$cell_count == 0} {
    file delete $boxes_file
    puts stderr "picture: no placed standard cell in $database"
    exit 1
}
puts "picture: wrote $boxes_file"
