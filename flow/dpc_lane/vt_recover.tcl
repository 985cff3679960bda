# dpc_lane threshold-voltage recovery

# Guard and margins
# Every path through a swapped cell keeps 36 ps of setup slack, the lane's
# sign-off figure in release 1.1 (+35.5 ps, rst_n into the term clock
# gates), so no swap sets the lane's worst path. The guard holds no share
# for extraction or for the top: on release 1.1 the flow's extraction read
# that path at +35.537 ps, as sign-off did, and flat timing of both levels
# read every lane-internal endpoint within 0.001 ps of the lane alone. Hold
# keeps the 5 ps that flat timing of the top needs.
set vt(setup_guard) 36.0
set vt(hold_margin) 5.0
set vt(steps) {{SL L} {L R}}
set vt(flavours) {SL L R}

foreach name {VT_STEP VT_INPUT} {
    if {![info exists ::env($name)]} { error "vt_recover: set $name (see lane.mk)" }
}
set step $::env(VT_STEP)
if {$step ni {swap check verify apply}} { error "vt_recover: no step $step" }
set vt_dir [expr {[info exists ::env(VT_DIR)] ? $::env(VT_DIR) : "build/dpc_lane/vt"}]
set swap_file [expr {[info exists ::env(VT_SWAPS)] ? $::env(VT_SWAPS) : "$vt_dir/swaps.txt"}]
file mkdir $vt_dir

# Flavour steps
proc flavour {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { return "" }
    return $flavour
}
proc twin {master direction} {
    if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} { return "" }
    set index [expr {[lsearch $::vt(flavours) $flavour] + ($direction eq "slower" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $::vt(flavours)]} { return "" }
    return ${base}_ASAP7_75t_[lindex $::vt(flavours) $index]
}

# Swap list
# Each line holds the instance, its original master and its master now.
proc read_swaps {file} {
    if {![file readable $file]} { error "vt_recover: no swap list $file" }
    set swaps [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 3} { error "vt_recover: unreadable line in $file: $line" }
        lassign $line name original final
        dict set swaps $name [list $original $final]
    }
    close $channel
    return $swaps
}
proc write_swaps {file swaps} {
    set channel [open $file w]
    foreach name [lsort [dict keys $swaps]] {
        puts $channel [list $name {*}[dict get $swaps $name]]
    }
    close $channel
}

# Count standard cells by flavour
# Taps are of another type and fill is not placed yet.
proc flavour_counts {block} {
    set counts [dict create SL 0 L 0 R 0 cells 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller]} continue
        dict incr counts cells
        set flavour [flavour [$master getName]]
        if {$flavour ne ""} { dict incr counts $flavour }
    }
    return $counts
}

# Write the swapped database
# The flavours share outline, pins and metal, so the swap touches no wire.
# This session times nothing and extracts nothing: a database written
# after extraction fails sign-off's routing checks.
if {$step eq "apply"} {
    if {![info exists ::env(VT_OUTPUT)]} { error "vt_recover: set VT_OUTPUT" }
    read_db $::env(VT_INPUT)
    set block [ord::get_db_block]
    set before [flavour_counts $block]
    set swaps [read_swaps $swap_file]
    dict for {name pair} $swaps {
        lassign $pair original final
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "vt_recover: no instance $name" }
        if {[[$inst getMaster] getName] ne $original} { error "vt_recover: $name is not $original" }
        set master [[ord::get_db] findMaster $final]
        if {$master eq "NULL" || ![$inst swapMaster $master]} { error "vt_recover: $name cannot take $final" }
    }
    set after [flavour_counts $block]
    puts "vt_recover: [dict size $swaps] cells swapped"
    write_db $::env(VT_OUTPUT)
    puts "vt_recover: wrote $::env(VT_OUTPUT)"

    # Collect the check figures
    set figures [dict create]
    foreach run {swap_func_SS func_SS shift_SS func_FF shift_FF func_TT shift_TT} {
        set file $vt_dir/figures_$run.txt
        if {![file readable $file]} { error "vt_recover: no figures in $file; run the check steps first" }
        set channel [open $file]
        dict set figures $run [read $channel]
        close $channel
    }
    set steps [dict create]
    dict for {name pair} $swaps { dict incr steps [join [lmap master $pair { flavour $master }] " to "] }

    # Write the report
    set lines [list "dpc_lane threshold-voltage recovery" ""]
    lappend lines "Input $::env(VT_INPUT), output $::env(VT_OUTPUT)"
    lappend lines [format "Setup guard %.1f ps, hold margin %.1f ps, at every corner in both modes" \
        $vt(setup_guard) $vt(hold_margin)] ""
    lappend lines [format "%-12s %8s %8s" Flavour before after]
    foreach {flavour label} {SL SLVT L LVT R RVT} {
        lappend lines [format "%-12s %8d %8d" $label [dict get $before $flavour] [dict get $after $flavour]]
    }
    lappend lines [format "%-12s %7.2f%% %7.2f%%" "SLVT share" \
        [expr {100.0 * [dict get $before SL] / [dict get $before cells]}] \
        [expr {100.0 * [dict get $after SL] / [dict get $after cells]}]] ""
    foreach key [lsort [dict keys $steps]] { lappend lines "Swapped $key: [dict get $steps $key]" }
    lappend lines "" "Worst slack in ps, and pins over a slew or capacitance limit"
    lappend lines [format "%-10s %8s %8s %9s %8s %8s %9s %9s" Run setup setup setup hold hold slew/cap slew/cap]
    lappend lines [format "%-10s %8s %8s %9s %8s %8s %9s %9s" "" before after swapped before after before after]
    foreach run {func_SS shift_SS func_TT shift_TT func_FF shift_FF} {
        set row [dict get $figures $run]
        set through [dict get $row setup_swapped]
        lappend lines [format "%-10s %8.1f %8.1f %9s %8.1f %8.1f %9d %9d" $run \
            [dict get $row setup_before] [dict get $row setup_after] \
            [expr {$through < 1e8 ? [format %.1f $through] : "untimed"}] \
            [dict get $row hold_before] [dict get $row hold_after] \
            [dict get $row limits_before] [dict get $row limits_after]]
    }
    lappend lines "The swapped column is the worst path through any swapped cell."
    set row [dict get $figures swap_func_SS]
    lappend lines "" [format "Leakage, func SS, default activity: %.4f mW before, %.4f mW after" \
        [dict get $row leakage_before] [dict get $row leakage_after]]
    set report $vt_dir/5_vt.rpt
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    puts "vt_recover: wrote $report"
    exit
}

# Choose mode and corner
if {$step eq "swap"} {
    set mode func
    set corner SS
} else {
    foreach name {VT_MODE VT_CORNER} {
        if {![info exists ::env($name)]} { error "vt_recover: the $step step needs $name" }
    }
    set mode $::env(VT_MODE)
    set corner $::env(VT_CORNER)
}
if {$mode ni {func shift} || $corner ni {SS TT FF}} { error "vt_recover: no mode $mode or corner $corner" }
set revert [expr {$step ne "verify"}]
puts "vt_recover: $step in $mode mode at $corner on $::env(VT_INPUT)"

read_db $::env(VT_INPUT)
set block [ord::get_db_block]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the corner
# Sequential cells come from a copy without the clock gates' condition on
# their CLK to GCLK arcs: with scan_en held at 1, OpenSTA would otherwise
# time nothing behind a gate in shift mode.
suppress_message STA 1212
file mkdir $vt_dir/lib
foreach flavour {LVT RVT SLVT} {
    set name asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    set channel [open $platform/lib/NLDM/$name]
    set text [read $channel]
    close $channel
    set ungated [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text ""]
    if {$ungated eq $text} { error "vt_recover: no clock gate condition found in $name" }
    set channel [open $vt_dir/lib/$name w]
    puts -nonewline $channel $ungated
    close $channel
    read_liberty $vt_dir/lib/$name
    foreach library [list \
        asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/$library
    }
}
source $platform/setRC.tcl

# Extract the routed wires
# The kit has one rule set, so every corner reads the same file. A later
# session that finds no file extracts again.
set spef $vt_dir/5_vt.spef
if {$step eq "swap" || ![file exists $spef]} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Read the mode's constraints
# The wires are read again after the constraints, as sign-off does: the
# timer keeps each net's reduced model from the port budgets' clock
# arrival, which the later port loads would not reach.
set ::clock_tree_built 1
read_sdc constraints/dpc_lane.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Worst slack in ps
proc worst {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

# Endpoints under a threshold
proc endpoints_under {side threshold} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $threshold] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
            dict set found $name [list $slack $pin]
        }
    }
    return $found
}

# Pins over a limit
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    set found [dict create]
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
            dict set found "$kind $name" $slack
        } elseif {[string match *VIOLATED* $line]} {
            error "vt_recover: unparsed limit line: $line"
        }
    }
    return $found
}

# Time the lane unchanged
set setup_before [worst max]
set hold_before [worst min]
set setup_ends [endpoints_under max $vt(setup_guard)]
set hold_ends [endpoints_under min $vt(hold_margin)]
set limits [limit_violators]
puts [format "vt_recover: before, %s mode at %s: setup %.2f ps, hold %.2f ps, %d pins over a slew or capacitance limit" \
    $mode $corner $setup_before $hold_before [dict size $limits]]
puts "vt_recover: [dict size $setup_ends] endpoints under the setup guard, [dict size $hold_ends] under the hold margin"

# Lane leakage, in mW
proc leakage {} {
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts]} { error "vt_recover: report_power has no Total line" }
    return [expr {$watts * 1e3}]
}
if {$step eq "swap"} {
    set leakage_before [leakage]
}

# Find the eligible cells
# Cells on port paths keep their flavour, as do clock cells, clock gates,
# flops and dont_touch cells. Flat timing of release 1.1 read lane
# endpoints behind input ports up to 71 ps worse than the lane alone
# (u_term_bank.write_term[1]), and the top is closed against the lane's
# timing views, whose arcs the port-path cells set.
set port_cells [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -flat] \
        [get_fanin -to [all_outputs] -only_cells -flat]] {
    dict set port_cells [get_full_name $cell] 1
}
proc eligible {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller] || [$inst isDoNotTouch]} { return 0 }
    if {[string match ICG* [$master getName]] || [dict exists $::port_cells [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    set iterator [[sta::find_instance [$inst getName]] pin_iterator]
    set clocked 0
    while {[$iterator has_next]} {
        if {[sta::is_clock [$iterator next]]} { set clocked 1 }
    }
    $iterator finish
    return [expr {!$clocked}]
}
set eligible [dict create]
foreach inst [$block getInsts] {
    if {[flavour [[$inst getMaster] getName]] ne "" && [eligible $inst]} { dict set eligible [$inst getName] 1 }
}
puts "vt_recover: [dict size $port_cells] cells on port paths, [dict size $eligible] cells may change flavour"

# Worst setup through an instance
proc setup_through {name} {
    set worst 1e9
    set iterator [[sta::find_instance $name] pin_iterator]
    while {[$iterator has_next]} {
        set slack [get_property [$iterator next] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    $iterator finish
    return $worst
}

# Swap and step back
proc swap_to {name master} {
    replace_cell [sta::find_instance $name] $master
    set original [expr {[dict exists $::swaps $name] ? [lindex [dict get $::swaps $name] 0] : $::masters($name)}]
    if {$master eq $original} {
        dict unset ::swaps $name
    } else {
        dict set ::swaps $name [list $original $master]
    }
}
proc step_back {name reason} {
    set now [lindex [dict get $::swaps $name] 1]
    set back [twin $now faster]
    swap_to $name $back
    incr ::stepped_back
    puts "vt_recover: $name back to $back, $reason"
}
foreach inst [$block getInsts] { set masters([$inst getName]) [[$inst getMaster] getName] }
set swaps [dict create]
set stepped_back 0

# Swap flavour by flavour
# Each pass swaps every candidate at once, then takes back each swap
# whose cell no longer keeps the guard, least setup slack first and names
# breaking ties. Trying the cells one at a time took 70 ms each in
# incremental timing, 6.5 minutes for both passes.
if {$step eq "swap"} {
    foreach pair $vt(steps) {
        lassign $pair from to
        set ranked {}
        foreach name [lsort [dict keys $eligible]] {
            set master $masters($name)
            if {[dict exists $swaps $name]} { set master [lindex [dict get $swaps $name] 1] }
            if {[flavour $master] ne $from} continue
            set target [twin $master slower]
            if {![llength [get_lib_cells -quiet */$target]] || [[ord::get_db] findMaster $target] eq "NULL"} continue
            lappend ranked [list $name $master $target [format %.1f [setup_through $name]]]
        }
        foreach candidate $ranked {
            lassign $candidate name master target
            swap_to $name $target
        }
        puts "vt_recover: $from to $to, [llength $ranked] cells swapped"
        set undone 0
        set tried 0
        foreach candidate [lsort -real -index 3 $ranked] {
            lassign $candidate name master target
            set slack [setup_through $name]
            if {$slack < $vt(setup_guard)} {
                swap_to $name $master
                incr undone
                puts [format "vt_recover: %s stays %s, %.2f ps through it as %s" $name $master $slack $target]
            }
            if {[incr tried] % 1000 == 0} {
                puts "vt_recover: $from to $to, $tried of [llength $ranked] checked, $undone taken back"
            }
        }
        puts "vt_recover: $from to $to done, [expr {[llength $ranked] - $undone}] kept, $undone taken back"
    }
} else {
    # Apply the list
    set swaps [read_swaps $swap_file]
    dict for {name pair} $swaps {
        lassign $pair original final
        if {![info exists masters($name)]} { error "vt_recover: no instance $name" }
        if {$masters($name) ne $original} { error "vt_recover: $name is $masters($name), not $original" }
        if {![dict exists $eligible $name]} { error "vt_recover: $name must keep its flavour" }
        regsub {_ASAP7_75t_(SL|L|R)$} $original "" base
        if {[lsearch $vt(flavours) [flavour $final]] <= [lsearch $vt(flavours) [flavour $original]] ||
                ![string match ${base}_ASAP7_75t_* $final]} {
            error "vt_recover: $name cannot go from $original to $final"
        }
        replace_cell [sta::find_instance $name] $final
    }
    puts "vt_recover: [dict size $swaps] swaps read from $swap_file"
}

# Swapped cells that can move a path
# Beside the cells on the path, a swap changes the input capacitance that
# the path's drivers see, and the output slew of a path cell follows the
# slowest of its inputs, so the loads of the path's nets and the drivers of
# its cells' other inputs count too. The rest of the fan-in cone follows,
# for slews that travel further.
proc swapped_near {pins} {
    set near {}
    foreach pin $pins {
        set nets [get_nets -quiet -of_objects $pin]
        if {![$pin is_top_level_port]} {
            lappend near [get_full_name [$pin instance]]
            foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
                lappend nets {*}[get_nets -quiet -of_objects $input]
            }
        }
        foreach net $nets {
            foreach other [get_pins -quiet -of_objects $net] { lappend near [get_full_name [$other instance]] }
        }
    }
    set cone {}
    foreach cell [get_fanin -to [lindex $pins end] -flat -only_cells] { lappend cone [get_full_name $cell] }
    set found {}
    foreach name [concat [lsort -unique $near] [lsort -unique $cone]] {
        if {[dict exists $::swaps $name] && $name ni $found} { lappend found $name }
    }
    return $found
}
proc path_pins {side endpoint} {
    set paths [find_timing_paths -path_delay $side -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    return [lmap point [get_property [lindex $paths 0] points] { get_property $point pin }]
}

# Check and undo
# An endpoint that was under the guard or the margin before the swaps
# passes if it lost no more than 0.01 ps. A check steps cells back, one
# flavour at a time, and a verification only reports.
proc settle {} {
    set misses {}

    # Check each swapped cell
    set below {}
    foreach name [lsort [dict keys $::swaps]] {
        set slack [setup_through $name]
        if {$slack < $::vt(setup_guard)} { lappend below [list $name $slack] }
    }
    foreach entry [lsort -real -index 1 $below] {
        lassign $entry name
        set slack [setup_through $name]
        if {$slack >= $::vt(setup_guard)} continue
        lappend misses [format "setup %.2f ps through %s" $slack $name]
        if {$::revert} {
            while {[dict exists $::swaps $name] && [setup_through $name] < $::vt(setup_guard)} {
                step_back $name [format "setup %.2f ps through it" $slack]
            }
        }
    }

    # Check the endpoints
    foreach {side threshold before} [list max $::vt(setup_guard) $::setup_ends min $::vt(hold_margin) $::hold_ends] {
        set check [dict get {max setup min hold} $side]
        set property [dict get {max slack_max min slack_min} $side]
        dict for {endpoint found} [endpoints_under $side $threshold] {
            set pin [lindex $found 1]
            set slack [get_property $pin $property]
            set floor [expr {[dict exists $before $endpoint] ? [lindex [dict get $before $endpoint] 0] - 0.01 : $threshold}]
            if {$slack >= $floor} continue
            lappend misses [format "%s %.2f ps at %s" $check $slack $endpoint]
            if {!$::revert} continue
            set candidates [swapped_near [path_pins $side $pin]]
            if {![llength $candidates]} {
                error [format "vt_recover: %s at %s fell to %.3f ps (floor %.3f) with no swap near its path" $check $endpoint $slack $floor]
            }
            foreach name $candidates {
                set now [get_property $pin $property]
                if {$now >= $floor} break
                if {[dict exists $::swaps $name]} {
                    step_back $name [format "%s %.2f ps at %s" $check $now $endpoint]
                }
            }
        }
    }

    # Check slew and capacitance
    dict for {key slack} [limit_violators] {
        if {[dict exists $::limits $key] && $slack >= [dict get $::limits $key] - 0.01} continue
        lassign $key kind name
        lappend misses "max $kind over by [expr {-$slack}] at $name"
        if {!$::revert} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} { error "vt_recover: max $kind at port $name" }
        set candidates [swapped_near $pin]
        if {![llength $candidates]} { error "vt_recover: max $kind at $name rose with no swap near it" }
        foreach other $candidates {
            set now [limit_violators]
            if {![dict exists $now $key] ||
                    ([dict exists $::limits $key] && [dict get $now $key] >= [dict get $::limits $key] - 0.01)} break
            step_back $other "max $kind at $name"
        }
    }
    return $misses
}

# Settle in rounds
for {set round 1} {$round <= 6} {incr round} {
    set before_round $stepped_back
    set misses [settle]
    puts "vt_recover: check round $round, $mode mode at $corner: [llength $misses] misses, [expr {$stepped_back - $before_round}] cells stepped back"
    if {![llength $misses]} break
    if {!$revert} {
        foreach miss $misses { puts "vt_recover: miss: $miss" }
        error "vt_recover: the swap list $swap_file fails in $mode mode at $corner"
    }
}
if {[llength $misses]} { error "vt_recover: $mode mode at $corner still misses after $round rounds" }

# Record the result
set setup_after [worst max]
set hold_after [worst min]
set limits_after [dict size [limit_violators]]
puts [format "vt_recover: after, %s mode at %s: setup %.2f ps, hold %.2f ps, %d pins over a slew or capacitance limit, %d swaps" \
    $mode $corner $setup_after $hold_after $limits_after [dict size $swaps]]
set through 1e9
foreach name [dict keys $swaps] { set through [expr {min($through, [setup_through $name])}] }
puts [format "vt_recover: worst setup through a swapped cell %.2f ps" $through]
set figures [dict create setup_before $setup_before setup_after $setup_after setup_swapped $through \
    hold_before $hold_before hold_after $hold_after \
    limits_before [dict size $limits] limits_after $limits_after swaps [dict size $swaps] stepped_back $stepped_back]
if {$step eq "swap"} {
    dict set figures leakage_before $leakage_before
    dict set figures leakage_after [leakage]
    puts [format "vt_recover: leakage %.4f mW before, %.4f mW after" $leakage_before [dict get $figures leakage_after]]
}
set channel [open $vt_dir/figures_[expr {$step eq "swap" ? "swap_" : ""}]${mode}_$corner.txt w]
dict for {key value} $figures { puts $channel [list $key $value] }
close $channel

# Pass the list on
# A check that stepped a cell back marks the round, so that make runs
# every mode and corner once more.
if {$step ne "verify"} {
    write_swaps $vt_dir/swaps.txt $swaps
    puts "vt_recover: wrote $vt_dir/swaps.txt"
}
if {$step eq "check" && $stepped_back} {
    close [open $vt_dir/changed w]
}
