# Hold through cells whose fast arcs differ

set check fast_arc_hold
set ::flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set mode [setting FLAT_MODE func]
set list_file [setting FAST_ARCS build/own-checks/fast_arcs.txt]
need_file $list_file "list of cells whose arcs differ"
set channel [open $list_file]
set masters [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] ""]
close $channel
puts "$check: [llength $masters] cells with arcs that differ between corners: $masters"

# Read both levels flat at the fast corner
if {[catch {flat_read fast $mode} message]} {
    abandon "the design could not be read: $message"
}
set worst [sta::worst_slack_cmd min]
if {$worst > 1e20} {
    abandon "no hold path is timed"
}
puts [format "FIGURE fast_arc_hold_worst_%s_ps %.1f" $mode [ps $worst]]

# Count the affected instances and time hold through them
set filter [join [lmap master $masters {format "ref_name == %s" $master}] " || "]
set cells [get_cells -quiet -hierarchical -filter $filter]
set counts [dict create]
foreach cell $cells {
    dict incr counts [get_property $cell ref_name]
}
puts "$check: [llength $cells] affected instances over both levels: $counts"
if {![llength $cells]} {
    puts "$check: SUMMARY PASS, no affected cell is used"
    exit 0
}
set outputs [get_pins -of_objects $cells -filter "direction == output"]
set through ""
foreach end [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1] {
    if {![$end is_unconstrained] && ($through eq "" || [$end slack] < [$through slack])} {
        set through $end
    }
}
if {$through eq ""} {
    abandon "no hold path runs through an affected cell"
}
set slack [ps [$through slack]]
judge hold_through/$mode [expr {$slack >= 0}] [format "worst hold through an affected cell %.1f ps, %s to %s" \
    $slack [get_full_name [get_property $through startpoint]] [get_full_name [get_property $through endpoint]]]
puts [format "FIGURE fast_arc_hold_through_%s_ps %.1f" $mode $slack]
sta::report_path_ends [list $through]
puts [format "%s: SUMMARY %s, %d misses in mode %s at the fast corner" $check \
    [expr {$misses ? "FAIL" : "PASS"}] $misses $mode]
exit [expr {$misses ? 1 : 0}]
