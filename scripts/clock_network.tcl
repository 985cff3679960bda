# Clock network dump

# Read the database
foreach name {CLOCK_DB CLOCK_FILE} {
    if {![info exists ::env($name)]} {
        error "clock_network: set $name"
    }
}
set database $::env(CLOCK_DB)
set output_path $::env(CLOCK_FILE)
if {![file readable $database]} {
    error "clock_network: $database is missing"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "clock_network: $database holds no design"
}
puts "clock_network: [$block getName] from $database"

# Find the clock ports
# A port counts when it or its net carries the CLOCK type, or when it is
# named in CLOCK_PORTS. The tree builder types every net that it builds,
# so the CLOCK nets start the walk too. Name the ports at every stage:
# the top's port nets carry the CLOCK type only in its final database,
# and dumps that start from different ports are not compared.
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} {
        lappend ports [$bterm getName]
    }
}
if {[info exists ::env(CLOCK_PORTS)]} {
    foreach name $::env(CLOCK_PORTS) {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock_network: no connected port $name in [$block getName]"
        }
        lappend ports $name
    }
}
set ports [lsort -unique $ports]
if {![llength $ports]} {
    error "clock_network: no clock port found in [$block getName]; name the ports in CLOCK_PORTS"
}
set queue [lmap name $ports {[$block findBTerm $name] getNet}]
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend queue $net
        incr clock_nets
    }
}
puts "clock_network: ports $ports, $clock_nets nets of type CLOCK"

# Sort a master on the clock network
# Registers, latches, memories and blocks end the walk. A clock gate is
# part of the network only when the clock reaches its CLK pin.
proc role {master} {
    set name [$master getName]
    if {[$master isBlock] || [string match fakeram* $name]} { return sink }
    if {[string match ICG* $name]} { return gate }
    if {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { return sink }
    if {[$master getType] ne "CORE"} { return other }
    return cell
}

# Walk from the ports and the CLOCK nets
# The driver of a CLOCK net joins as well, so that a cell the walk from
# the ports would miss is still listed.
set cells [dict create]
set seen [dict create]
set sinks 0
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [role [$inst getMaster]]
        if {$kind eq "sink" && [$iterm isInputSignal]} { incr sinks }
        if {$kind ni {cell gate} || [dict exists $cells [$inst getName]]} continue
        if {$kind eq "gate" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} continue
        dict set cells [$inst getName] $inst
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
        }
    }
}
puts "clock_network: [dict size $cells] cells on [dict size $seen] nets, $sinks sink pins"

# Write one line a cell, sorted by name
# A pin off the clock network, such as a gate's enable or a mux select,
# is written as data: repair may buffer those nets, which moves no edge.
set lines {}
foreach name [lsort [dict keys $cells]] {
    set inst [dict get $cells $name]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net_name -
        } elseif {[dict exists $seen [$net getName]] || [$iterm isOutputSignal]} {
            set net_name [$net getName]
        } else {
            set net_name data
        }
        lappend pins "[[$iterm getMTerm] getName]=$net_name"
    }
    lappend lines [format "cell %s %s %.3f %.3f %s %s" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] [join [lsort $pins] " "]]
}
file mkdir [file dirname $output_path]
set channel [open $output_path.partial w]
puts $channel "clock_network 1 design [$block getName] ports [join $ports ,]"
foreach line $lines { puts $channel $line }
puts $channel "end [llength $lines] cells"
close $channel
file rename -force $output_path.partial $output_path
puts "clock_network: wrote $output_path"
