# Vidalia-DPC ECO picture boxes

package require json

proc fail {message} {
    puts stderr "picture: $message"
    exit 1
}

# Check the inputs
foreach variable {PICTURE_DB PICTURE_BOXES PICTURE_NEW_CELLS PICTURE_REROUTED} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        fail "$variable is not set"
    }
}
set database $::env(PICTURE_DB)
set boxes_file $::env(PICTURE_BOXES)
foreach file [list $database $::env(PICTURE_REROUTED)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Read the new cell names
# PICTURE_NEW_CELLS is the patch report (cells_added), a file with one
# name a line, or the names themselves.
set new_cells_source $::env(PICTURE_NEW_CELLS)
if {[file extension $new_cells_source] in {.json .txt .list}} {
    if {![file readable $new_cells_source]} {
        fail "cannot read $new_cells_source"
    }
    set channel [open $new_cells_source]
    set text [read $channel]
    close $channel
    if {[file extension $new_cells_source] eq ".json"} {
        if {[catch {json::json2dict $text} patch]} {
            fail "cannot read $new_cells_source as JSON: $patch"
        }
        if {![dict exists $patch cells_added]} {
            fail "$new_cells_source has no cells_added"
        }
        set new_names {}
        foreach cell [dict get $patch cells_added] {
            if {![dict exists $cell name]} {
                fail "$new_cells_source has a cell without a name"
            }
            lappend new_names [dict get $cell name]
        }
    } else {
        set new_names [lsearch -all -inline -not [split $text "\n"] ""]
    }
} else {
    set new_names $new_cells_source
}
set new_names [lsort -unique $new_names]
if {![llength $new_names]} {
    fail "no new cell named in $new_cells_source"
}
puts "picture: [llength $new_names] new cells named in $new_cells_source"

# Read the rerouted net names
set channel [open $::env(PICTURE_REROUTED)]
set lines [lsearch -all -inline -not [lmap line [split [read $channel] "\n"] {string trim $line}] ""]
close $channel
set rerouted_names [lsort -unique $lines]
if {![llength $rerouted_names]} {
    fail "no net named in $::env(PICTURE_REROUTED)"
}
if {[llength $rerouted_names] != [llength $lines]} {
    puts "picture: [expr {[llength $lines] - [llength $rerouted_names]}] repeated names in $::env(PICTURE_REROUTED)"
}
puts "picture: [llength $rerouted_names] rerouted nets named in $::env(PICTURE_REROUTED)"

# Load the database
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
puts "picture: read [$block getName] from $database"

# Find the new cells
# The database keeps the brackets of a register name escaped
# (error_flags\[0\]), while the patch report gives them bare.
set new_cells [dict create]
set missing {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set name [string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]]
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        lappend missing $name
    } elseif {![$inst isPlaced]} {
        fail "new cell $name is not placed"
    } else {
        dict set new_cells $name $inst
    }
}
if {[llength $missing]} {
    fail "[llength $missing] new cells not in $database: [lrange $missing 0 9]"
}
puts "picture: found [dict size $new_cells] new cells"

# Find the rerouted nets
set rerouted [dict create]
set missing {}
foreach name $rerouted_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend missing $name
    } else {
        dict set rerouted $name $net
    }
}
if {[llength $missing]} {
    fail "[llength $missing] rerouted nets not in $database: [lrange $missing 0 9]"
}

# Write one box a line, a wire segment with its net name last
proc write_box {channel kind name box {net ""}} {
    puts $channel [string trimright [format "%s %s %.3f %.3f %.3f %.3f %s" $kind $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $net]]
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
# The new cells are written apart from the categories, under their own
# names. Repair and clock buffers are matched on the last part of their
# name, because the tools put them in the hierarchy of the net they drive.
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

    if {[dict exists $new_cells $name]} {
        write_box $channel new $name [$inst getBBox]
        dict incr counts new
        incr cell_count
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

# Write the rerouted wire segments
# Each segment box comes from odb's own path iterator, with the end
# extensions that the router gave it. Vias are left out.
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set segment_count 0
set drawn_nets 0
set layer_counts {}
foreach name $rerouted_names {
    set wire [[dict get $rerouted $name] getWire]
    if {$wire eq "NULL"} {
        puts "picture: rerouted net $name has no wire"
        continue
    }
    set before $segment_count
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            write_box $channel wire $layer $shape $name
            dict incr layer_counts $layer
            incr segment_count
        }
    }
    if {$segment_count == $before} {
        puts "picture: rerouted net $name has vias only"
        continue
    }
    incr drawn_nets
}
odb::delete_dbWirePathItr $iterator
odb::delete_dbWirePath $path
odb::delete_dbWirePathShape $path_shape
close $channel

# Report the counts
foreach category [lsort [dict keys $counts]] {
    puts [format "picture: %-15s %6d" $category [dict get $counts $category]]
}
foreach layer [lsort [dict keys $layer_counts]] {
    puts [format "picture: %-15s %6d rerouted wire segments" $layer [dict get $layer_counts $layer]]
}
puts "picture: $fence_count fence boxes"
puts "picture: $drawn_nets of [llength $rerouted_names] rerouted nets drawn, $segment_count wire segments"
if {$cell_count == 0 || $segment_count == 0} {
    file delete $boxes_file
    fail "no placed standard cell or no rerouted wire segment in $database"
}
puts "picture: wrote $boxes_file"
