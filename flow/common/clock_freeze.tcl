# Clock network freeze

# Collect the clock network
# Every cell on a path from a clock port to a register clock pin: buffers,
# inverters, the root muxes and the clock gates. Registers, latches,
# memories and lane blocks end the walk.
proc clock_network_insts {ports} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets [dict create]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL"} { lappend queue [$bterm getNet] }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set name [$master getName]
            if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} continue
            if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return [lmap name [lsort [dict keys $cells]] {dict get $cells $name}]
}

# Freeze the clock network
# Repair after the tree stage must not resize, swap or buffer a clock cell,
# and the legalizer must not move one: in release 1.1 setup repair at the
# top took the root mux and the trunk driver to SLVT and flat skew rose by
# 31 ps. Locked trunk cells keep their status. Clock gates are left
# touchable, because repair must still buffer the nets that reach their
# enable and test pins (the timer refuses to buffer a net with a load on a
# dont-touch cell), and keep_clock_gates bars every gate master instead.
proc freeze_clock_network {ports} {
    set count 0
    foreach inst [clock_network_insts $ports] {
        if {![string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
        incr count
    }
    puts "clock network: $count cells frozen"
    return $count
}

# Keep every clock gate on its master
# Barred masters are never taken by repair, so with every gate master
# barred no gate is resized or swapped. The bar lives in the session, so
# every stage after the tree sets it again.
proc keep_clock_gates {} {
    set_dont_use [get_lib_cells ICG*]
}
