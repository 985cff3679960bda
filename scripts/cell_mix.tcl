# Cell mix of both levels

set check cell_mix
set misses 0
set hold_limit 10.0
set slvt_limit 28.0
set estimate 178000
set lane_copies 8

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc judge {name ok text} {
    if {!$ok} {
        incr ::misses
    }
    puts [format "%s: %s %s %s" $::check [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc abandon {reason} {
    puts "$::check: FAIL $reason"
    puts "$::check: SUMMARY FAIL, the check could not run"
    exit 1
}

# The hold step that inserted an instance, or "" for none
# Every hold step of the flow and the ECO names what it inserts with hold as
# one word of the name: the resizer's hold repair holdN, the top's leaf hold
# step hold_leafN and its shift-mode hold step shift_holdN. The step is the
# name's last part without its number, split at underscores.
proc hold_step {inst_name} {
    set step [regsub {\d+$} [lindex [split $inst_name /] end] ""]
    if {"hold" in [split $step _]} {
        return $step
    }
    return ""
}

# Count one level
# Fill, decap, taps and macros are left out, as in the placed-cell count of
# sign-off. Hold buffers are the instances that hold_step names, which must
# all be buffers or delay cells, and the flavour is the last part of the
# master name.
proc survey {db_file} {
    if {![file readable $db_file]} {
        abandon "database $db_file is missing"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $db_file} message]} {
        abandon "database $db_file cannot be read: $message"
    }
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 lanes 0 unplaced 0 \
        LVT 0 RVT 0 SLVT 0 steps {} step_cells {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name eq "dpc_lane"} {
            dict incr counts lanes
            continue
        }
        if {[$master getType] ne "CORE" || [string match DECAP* $name] || [string match FILLER* $name]} continue
        if {![$inst isPlaced]} {
            dict incr counts unplaced
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + $area}]
        set step [hold_step [$inst getName]]
        if {$step ne ""} {
            if {![regexp {^(BUF|HB)} $name]} {
                abandon "[$inst getName] in $db_file is named by a hold step but is $name, not a buffer or delay cell"
            }
            dict incr counts hold_cells
            dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
            dict set counts steps $step [expr {[dict exists $counts steps $step] ? [dict get $counts steps $step] + $area : $area}]
            dict set counts step_cells $step [expr {[dict exists $counts step_cells $step] ? [dict get $counts step_cells $step] + 1 : 1}]
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
            abandon "$name in $db_file has no known threshold flavour"
        }
        dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
    }
    if {![dict get $counts cells]} {
        abandon "$db_file holds no standard cells"
    }
    puts [format "%s: read %s, %d cells, %.1f um2" $::check $db_file \
        [dict get $counts cells] [dict get $counts area]]
    return $counts
}

proc percent {part whole} {
    return [expr {100.0 * $part / $whole}]
}

proc report_level {label counts} {
    puts [format "%s: %-8s cells %7d  area %9.1f um2  hold %5d cells %8.1f um2 %5.2f%%  LVT %5.1f%%  RVT %5.1f%%  SLVT %5.1f%%" \
        $::check $label [dict get $counts cells] [dict get $counts area] \
        [dict get $counts hold_cells] [dict get $counts hold_area] \
        [percent [dict get $counts hold_area] [dict get $counts area]] \
        [percent [dict get $counts LVT] [dict get $counts cells]] \
        [percent [dict get $counts RVT] [dict get $counts cells]] \
        [percent [dict get $counts SLVT] [dict get $counts cells]]]
}

set lane [survey [setting LANE_DB build/dpc_lane/6_final.odb]]
set top [survey [setting TOP_DB build/vidalia_dpc/6_final.odb]]
if {[dict get $top lanes] != $lane_copies} {
    abandon "the top holds [dict get $top lanes] lanes, not $lane_copies"
}

# Add the lane copies to the top
set all [dict create]
foreach key {cells area hold_cells hold_area LVT RVT SLVT unplaced} {
    dict set all $key [expr {[dict get $top $key] + $lane_copies * [dict get $lane $key]}]
}
report_level lane $lane
report_level top $top
report_level all $all

# Report the hold buffers of each hold step, over all levels
set step_area [dict create]
set step_cells [dict create]
foreach counts [list $top $lane] copies [list 1 $lane_copies] {
    dict for {step area} [dict get $counts steps] {
        dict set step_area $step [expr {([dict exists $step_area $step] ? [dict get $step_area $step] : 0.0) + $copies * $area}]
        set cells [dict get $counts step_cells $step]
        dict set step_cells $step [expr {([dict exists $step_cells $step] ? [dict get $step_cells $step] : 0) + $copies * $cells}]
    }
}
foreach step [lsort [dict keys $step_area]] {
    puts [format "%s: hold step %-12s %6d cells %8.1f um2 %5.2f%% of cell area over all levels" $check $step \
        [dict get $step_cells $step] [dict get $step_area $step] [percent [dict get $step_area $step] [dict get $all area]]]
}

# Judge placement
judge placed [expr {[dict get $all unplaced] == 0}] "[dict get $all unplaced] cells are not placed"

# Judge the hold-buffer area
set hold [percent [dict get $all hold_area] [dict get $all area]]
judge hold_area [expr {$hold < $hold_limit}] \
    [format "%.2f%% of cell area (under %.0f%%), %d buffers over all levels" $hold $hold_limit [dict get $all hold_cells]]
puts [format "FIGURE hold_buffer_area_pct %.2f" $hold]

# Judge the SLVT share
foreach label {lane top all} counts [list $lane $top $all] {
    set share [percent [dict get $counts SLVT] [dict get $counts cells]]
    judge slvt/$label [expr {$share <= $slvt_limit}] \
        [format "%.2f%% of %d cells (at most %.0f%%)" $share [dict get $counts cells] $slvt_limit]
    puts [format "FIGURE slvt_share_%s_pct %.2f" $label $share]
}

# Report the size against the estimate
puts [format "%s: placed cells over all levels %d, %.1f%% of the %d estimate (top %d + %d x lane %d)" \
    $check [dict get $all cells] [percent [dict get $all cells] $estimate] $estimate \
    [dict get $top cells] $lane_copies [dict get $lane cells]]
puts "FIGURE placed_cells_all_levels [dict get $all cells]"

puts [format "%s: SUMMARY %s, %d misses" $check [expr {$misses ? "FAIL" : "PASS"}] $misses]
exit [expr {$misses ? 1 : 0}]
