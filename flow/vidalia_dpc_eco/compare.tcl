# ECO comparison with the start database

# Compare every cell of the start database with the open block
# A start cell that is gone counts as removed, one at another place or
# orientation as moved. Returns a dict with the lists removed and moved.
proc compare_start_cells {start_file} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $start_file
    set block [ord::get_db_block]
    set removed {}
    set moved {}
    foreach old [[[$start getChip] getBlock] getInsts] {
        set name [$old getName]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend removed $name
            continue
        }
        if {[$inst getLocation] ne [$old getLocation] || [$inst getOrient] ne [$old getOrient]} {
            lappend moved [list $name [$old getLocation] [$inst getLocation] [$old getOrient] [$inst getOrient]]
        }
    }
    odb::dbDatabase_destroy $start
    return [dict create removed $removed moved $moved]
}

# Fail when a start cell moved, and print the counts
proc check_start_cells {stage start_file} {
    set result [compare_start_cells $start_file]
    foreach row [dict get $result moved] {
        lassign $row name from to old_orient new_orient
        puts "$stage: moved $name from $from $old_orient to $to $new_orient"
    }
    puts "$stage: [llength [dict get $result removed]] start cells removed, [llength [dict get $result moved]] start cells moved"
    if {[llength [dict get $result moved]]} {
        error "$stage: [llength [dict get $result moved]] start cells moved"
    }
    return $result
}

# A wire as the full list of its entries
proc wire_entries {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set entries {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        lappend entries [$wire getOpcode $index] [$wire getData $index]
    }
    return $entries
}

# Signal and clock nets whose wire differs from the start database
# A net that is new, or that lost its wire, counts as rerouted too.
proc rerouted_nets {start_file} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $start_file
    set old [dict create]
    foreach net [[[$start getChip] getBlock] getNets] {
        if {[$net isSpecial]} continue
        dict set old [$net getName] [wire_entries $net]
    }
    odb::dbDatabase_destroy $start
    set rerouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set signature [wire_entries $net]
        if {![dict exists $old $name]} {
            if {$signature ne ""} { lappend rerouted $name }
        } elseif {$signature ne [dict get $old $name]} {
            lappend rerouted $name
        }
    }
    return $rerouted
}
