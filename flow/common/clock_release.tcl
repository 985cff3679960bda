# Clock network release

# Release the frozen cells
# global_connect passes over dont-touch cells, so the final stage releases
# them before it ties the supplies of the cells added since the floorplan.
proc release_clock_network {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            incr count
        }
    }
    puts "clock network: $count cells released"
    return $count
}
