# Vidalia-DPC top timing ECO on the routed top
#
# Mends the last hold misses, lane clock arrivals and memory clock offsets
# of the routed top without a new wire. A cell on a failing hold path that
# has setup slack to give takes the next slower flavour of the same cell
# (SLVT to LVT, LVT to RVT). The flavours share outline, pins and metal, so
# the routing and every other cell stay as they are. Only the slew step,
# for the few pins whose routed slew is over the limit, adds buffers and
# routes their nets again; with no such pin it changes nothing. It runs
# before the clock trims and the hold steps, so that those are chosen on
# the last wires.
#
# Each session loads one mode and one corner, as sign-off does: the port
# budgets follow the mean clock arrival, whose reference register depends
# on the corners loaded and on the parasitics read.
# The routed wires are extracted in the first session, and again at the
# end of the slew step once its database is written. The steps, in order:
#
#   ECO_STEP=record  functional mode, slow corner: extract, and record each
#                    cell's setup slack as the budget that swaps may spend
#   ECO_STEP=slew    functional mode, slow corner: buffer each load pin
#                    whose routed slew is over the limit, route the changed
#                    nets again, extract and record the budget again (the
#                    one step that changes wires)
#   ECO_STEP=clock   functional mode, slow corner: bring each lane's
#                    clock pin to the arrival that centres its flops on the
#                    top's flops, then each memory's clock back to its
#                    scheduled offset, by swapping the flavour of the
#                    buffers that serve that branch alone, then record the
#                    setup budget again
#   ECO_STEP=trimcheck  functional mode, slow corner: run both trims again
#                    and fail if they would change anything
#   ECO_STEP=hold    ECO_MODE and ECO_CORNER: mend hold at that corner,
#                    swapping only cells whose budget keeps the guard, and
#                    charge each swap to its cell's budget
#   ECO_STEP=check   functional mode, slow corner: undo any swap on a path
#                    that misses setup, and report
#
# A miss that no swap mends stays, and the stage reports it; sign-off
# judges the result.

# Hold is mended to a margin of 4 ps, which covers the 0.5 ps between the
# flow's extraction and sign-off's seen in the fourth pass. A swap needs
# 10 ps of setup left at the slow corner after it, and one flavour step
# is charged 10 ps.
set eco(hold_margin) 4
set eco(setup_guard) 10
set eco(swap_cost) 10
set eco(rounds) 6

# Memory clock trim
# The memory branches are built at the tree stage in whole buffer stages
# of about 30 ps, so a branch can stand up to 15 ps off its offset, and
# routing moved the offsets by up to 13 ps more (fifth pass: u_sram4 from
# -90.6 ps at the tree to -88.0 at global route and -75.4 routed, against
# -100 +- 20). The trim measures the routed offsets and brings each one
# that stands more than 8 ps off to within 3 ps, where the branch's own
# buffers allow it. The gap between the two leaves a trimmed branch alone
# when the trim runs again: in release 1.1 a trim that chased 3 ps on
# every branch swapped two more buffers when run on its own result.
set eco(trim_window) 8.0
set eco(trim_tolerance) 3.0

# Lane clock trim
# The lane trunk branches are balanced in the same whole stages, and in
# the first 1.2 build the routed lane clock pins stood from 255.1 to
# 280.0 ps, which put the flat clk_core skew at 61.3 ps. The trim brings
# each lane pin that stands more than 5 ps off its target to within 3 ps.
# One flavour step on a lane buffer moves the pin by 4 to 8 ps faster or
# 7 to 14 ps slower, so 3 ps is about as near as one step lands. With
# every lane within 5 ps of its target, the flat skew is at most the 36.5
# ps that the lane's own flops span plus 10 ps.
set eco(lane_window) 5.0
set eco(lane_tolerance) 3.0

# Slew repair
# Sign-off judges each pin's slew against its Liberty limit (320 ps at the
# scan flops' inputs). In the release run of commit 41cef8f one scan input
# net, rebuffered by repair at global route, was routed 330 um on low
# metal from its last buffer and read 401 ps at the slow corner. Pins
# within 10% of 320 ps are buffered: a new buffer halfway between driver
# and load halves both the wire's resistance and its capacitance.
set eco(slew_limit) 288
set eco(slew_buffer) BUFx12f_ASAP7_75t_L

foreach name {ECO_STEP ECO_INPUT ECO_OUTPUT} {
    if {![info exists ::env($name)]} { error "eco: set $name (see top.mk)" }
}
set step $::env(ECO_STEP)
if {$step ni {record clock trimcheck hold check slew}} { error "eco: no step $step" }
if {$step eq "hold"} {
    foreach name {ECO_MODE ECO_CORNER} {
        if {![info exists ::env($name)]} { error "eco: the hold step needs $name" }
    }
    set mode $::env(ECO_MODE)
    set corner $::env(ECO_CORNER)
} else {
    set mode func
    set corner SS
}
if {$mode ni {func shift} || $corner ni {SS TT FF}} { error "eco: no mode $mode or corner $corner" }
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/vidalia_dpc/eco"}]
file mkdir $eco_dir
set spef $eco_dir/5_eco.spef
set budget_file $eco_dir/setup_budget.txt
set swap_file $eco_dir/swaps.txt

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set platform $::env(FLOW_HOME)/platforms/asap7
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/dpc_lane/views"}]
puts "eco: $step in $mode mode at $corner on $::env(ECO_INPUT)"

# Read the corner
# The table memory has one typical view, which serves every corner under
# its own derate. The clock gate's arcs from CLK to GCLK hold only when
# ENA or SE is 1, and OpenSTA passes no edge through a gate whose SE is
# held at 1, so in shift mode every gated register would go untimed. The
# sequential cells are read from a run-time copy without that condition.
suppress_message STA 1212
file mkdir $eco_dir/lib
foreach vt {LVT RVT SLVT} {
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $platform/lib/NLDM/$name]
    set text [read $channel]
    close $channel
    set kept [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text ""]
    if {$kept eq $text} { error "eco: no clock gate condition found in $name" }
    set channel [open $eco_dir/lib/$name w]
    puts -nonewline $channel $kept
    close $channel
    read_liberty $eco_dir/lib/$name
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/$lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $lane_views/dpc_lane_[dict get {SS slow TT typical FF fast} $corner].lib
source $platform/setRC.tcl

# Parasitics of the routed wires, extracted in the first session
# A swap changes no wire, so the later sessions read the same file.
if {$step eq "record"} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Constraints of the mode, on the built tree
# They are read after the parasitics, as sign-off reads them: the port
# budgets follow the mean clock arrival, measured when the constraints are
# read, and without wires another register stood nearest the mean (11 ps
# later at the fast corner in the fourth pass).
set ::clock_tree_built 1
read_sdc constraints/vidalia_dpc.$mode.sdc
set_propagated_clock [all_clocks]

# Read the wires again after the constraints
# Once the constraints have asked for a clock arrival, the timer keeps each
# net's reduced model, which a later port load would not reach, so sign-off
# reads its parasitics once more here, and so does the ECO.
read_spef $spef

# find_timing_paths gives the worst path of each path group, so the
# figures take the least over the groups.
proc worst {side} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst == 1e9} { error "eco: no $side path timed" }
    return $worst
}
proc report_worst {label} {
    puts [format "eco: %s, %s mode at %s: setup %.1f ps, hold %.1f ps" $label $::mode $::corner \
        [worst max] [worst min]]
}
report_worst "before"

# The next slower flavour of a cell, or nothing
# Barred cells are never taken, as in every other stage.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
proc slower {master} {
    if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} { return "" }
    if {$flavour eq "R"} { return "" }
    set target ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
    foreach pattern $::barred {
        if {[string match $pattern $target]} { return "" }
    }
    if {![llength [get_lib_cells -quiet */$target]]} { return "" }
    return $target
}

# The worst setup slack at an instance's outputs
proc setup_at {inst} {
    set worst 1e9
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    $iterator finish
    return $worst
}

# Budgets and swaps so far
proc read_pairs {file} {
    set pairs [dict create]
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {[llength $line] == 2} { dict set pairs {*}$line }
        }
        close $channel
    }
    return $pairs
}
proc write_pairs {file pairs} {
    set channel [open $file w]
    dict for {key value} $pairs { puts $channel [list $key $value] }
    close $channel
}

# Record each cell's functional setup slack at the slow corner
proc record_budget {} {
    set budget [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master isFiller]} continue
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} { error "eco: [$inst getName] not found by the timer" }
        set slack [setup_at $sta_inst]
        if {$slack < 1e9} { dict set budget [$inst getName] [format %.2f $slack] }
    }
    write_pairs $::budget_file $budget
    puts "eco: setup budget of [dict size $budget] cells recorded"
}
if {$step eq "record"} {
    record_budget
    write_pairs $swap_file {}
}

# Swap branch buffers until a clock pin stands within the tolerance
# The pin's late arrival less the reference is brought towards the target.
# A pin that is late takes faster flavours (RVT to LVT, LVT to SLVT), and
# an early one slower ones, one buffer at a time in the order given, each
# kept only if it brings the pin nearer. Clock cells are frozen after the
# tree stage, so each swapped buffer is released for its swap and frozen
# again.
proc flavour_step {master direction} {
    if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} { return "" }
    set order {R L SL}
    set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set target ${base}_ASAP7_75t_[lindex $order $index]
    if {![llength [get_lib_cells -quiet */$target]]} { return "" }
    return $target
}
proc trim_clock_pin {label pin buffers reference target window tolerance step} {
    set value [expr {[late_arrival $pin] - $reference}]
    set direction [expr {$value > $target ? "faster" : "slower"}]
    set candidates [expr {abs($value - $target) > $window ? $buffers : {}}]
    set trims {}
    while {abs($value - $target) > $tolerance && [llength $candidates]} {
        set inst [lindex $candidates 0]
        set old [[$inst getMaster] getName]
        set new [flavour_step $old $direction]
        if {$new eq ""} {
            set candidates [lrange $candidates 1 end]
            continue
        }
        set frozen [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set sta_inst [sta::find_instance [$inst getName]]
        replace_cell $sta_inst $new
        set moved [expr {[late_arrival $pin] - $reference}]
        if {abs($moved - $target) < abs($value - $target)} {
            puts [format "eco: %s: %s %s -> %s, %.1f -> %.1f ps" $label [$inst getName] $old $new $value $moved]
            lappend trims [list [$inst getName] $old $new $step]
            set value $moved
        } else {
            replace_cell $sta_inst $old
            set candidates [lrange $candidates 1 end]
        }
        $inst setDoNotTouch $frozen
    }
    return [list $trims $value]
}

# Target arrival of every lane clock pin
# The target centres the lane's flops on the top's clk_core flops: the
# midpoint of the top flops' late arrivals less the midpoint of the lane's
# own insertion. No lane trunk buffer drives a top flop, so the trim finds
# the same target when it runs again on its own result.
proc lane_clock_target {} {
    set arrivals {}
    foreach pin [dict get [clock_sinks clk_core] flops] { lappend arrivals [late_arrival $pin] }
    set top_min [tcl::mathfunc::min {*}$arrivals]
    set top_max [tcl::mathfunc::max {*}$arrivals]
    set insertion [lane_insertion $::lane_views/dpc_lane_slow.latency]
    set lane_min [dict get $insertion min]
    set lane_max [dict get $insertion max]
    set target [expr {($top_min + $top_max) / 2.0 - ($lane_min + $lane_max) / 2.0}]
    return [list $target $top_min $top_max $lane_min $lane_max]
}

# Buffers of one lane's trunk, from its clock pin back
# The lane's balancing stages come first and then its trunk buffers. A
# trunk net also feeds the lane's lockup latch stage and one memory branch,
# which move with the lane. The memory trim runs after this one and sets
# the memories again.
proc lane_buffers {index} {
    set buffers {}
    set net [[[$::block findInst u_lane$index] findITerm clk] getNet]
    while {$net ne "NULL" && $net ne ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        if {![regexp "^clock_(balance_)?lane${index}_" [$driver getName]]} break
        if {[llength [$net getBTerms]]} { error "eco: lane $index clock net [$net getName] reaches a port" }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [[$iterm getInst] getName]
            if {![regexp "^(u_lane$index|clock_lockup_lane$index|clock_sram\[0-9\]+_0|clock_(balance_)?lane${index}_.*)\$" $load]} {
                error "eco: lane $index clock net [$net getName] also feeds $load"
            }
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

# Trim every lane clock pin that stands outside the window
proc trim_lane_clocks {} {
    global eco
    lassign [lane_clock_target] target top_min top_max lane_min lane_max
    puts [format "eco: lane clock target %.1f ps, top flops %.1f to %.1f ps, lane insertion %.1f to %.1f ps" \
        $target $top_min $top_max $lane_min $lane_max]
    set trims {}
    foreach index {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_lane$index/clk]
        set buffers [lane_buffers $index]
        if {![llength $buffers]} { error "eco: no buffer serves u_lane$index" }
        set start [late_arrival $pin]
        lassign [trim_clock_pin u_lane$index $pin $buffers 0.0 $target \
            $eco(lane_window) $eco(lane_tolerance) lane_clock_trim] swapped arrival
        lappend trims {*}$swapped
        puts [format "eco: u_lane%d clock arrival %.1f -> %.1f ps (target %.1f, %d trunk buffers)" \
            $index $start $arrival $target [llength $buffers]]
    }
    if {abs([lindex [lane_clock_target] 0] - $target) > 0.05} {
        error "eco: a lane trim moved the top flops"
    }
    return $trims
}

# Trim the memory clocks to their scheduled offset
# The offset is measured as the tree stage and the final report measure
# it: the late arrival at the memory's clock pin less the balanced
# latency over every clk_core flop, each lane counted as its clock pin
# plus its own mean insertion once for each of its flops. The lane trim
# moves that latency, so this trim runs after it. Only buffers that drive
# nothing but the next buffer of the branch, or the memory, are swapped,
# from the memory's clock gate back: every other clock pin keeps its
# arrival. The gate itself is never swapped.
proc branch_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne ""} {
        set sinks 0
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} { set driver [$load getInst] } else { incr sinks }
        }
        if {$sinks != 1 || [llength [$net getBTerms]]} break
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}
proc trim_memory_clocks {} {
    global eco cts scan lane_views block
    set lane_flops [lindex [exec awk {$1 == "chain" && NF == 8 {sum += $5} END {print sum}} $scan(lane_report)] 0]
    if {![string is integer -strict $lane_flops] || $lane_flops <= 0} { error "eco: no lane flops in $scan(lane_report)" }
    set lane_mean [dict get [lane_insertion $lane_views/dpc_lane_slow.latency] mean]
    set balanced [balanced_latency $lane_mean $lane_flops]
    set target [expr {[info exists ::env(ECO_TRIM_TARGET)] ? $::env(ECO_TRIM_TARGET) : $cts(sram_offset)}]
    puts [format "eco: memory clock offsets against a balanced latency of %.1f ps" $balanced]
    set trims {}
    foreach index {0 1 2 3 4 5 6 7} {
        set clock_iterm [[$block findInst u_sram$index/u_clock_gate/u_icg] findITerm CLK]
        set pin [get_pins u_sram$index/u_ram/clk]
        set buffers [branch_buffers $clock_iterm]
        if {![llength $buffers]} { error "eco: no buffer serves u_sram$index alone" }
        set start [expr {[late_arrival $pin] - $balanced}]
        lassign [trim_clock_pin u_sram$index $pin $buffers $balanced $target \
            $eco(trim_window) $eco(trim_tolerance) memory_clock_trim] swapped offset
        lappend trims {*}$swapped
        puts [format "eco: u_sram%d clock offset %.1f -> %.1f ps (intended %.1f, %d branch buffers)" \
            $index $start $offset $target [llength $buffers]]
        if {abs([expr {[late_arrival $pin] - [balanced_latency $lane_mean $lane_flops]}] - $offset) > 0.05} {
            error "eco: u_sram$index: a trim moved the balanced latency"
        }
    }
    return $trims
}
if {$step in {clock trimcheck}} {
    source flow/vidalia_dpc/stage_settings.tcl
    source flow/vidalia_dpc/tree_report.tcl
}
if {$step eq "clock"} {
    set lane_trims [trim_lane_clocks]
    puts "eco: [llength $lane_trims] lane clock buffers swapped"
    set memory_trims [trim_memory_clocks]
    puts "eco: [llength $memory_trims] memory clock buffers swapped"
    set channel [open $eco_dir/clock_trims.txt w]
    foreach trim [concat $lane_trims $memory_trims] { puts $channel [join $trim " "] }
    close $channel
    record_budget
}

# Run both trims again on their own result
# They must find nothing to change. Any swap that they would make is
# undone and the step fails.
if {$step eq "trimcheck"} {
    set trims [concat [trim_lane_clocks] [trim_memory_clocks]]
    foreach trim [lreverse $trims] {
        lassign $trim name old new
        set inst [$block findInst $name]
        set frozen [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [sta::find_instance $name] $old
        $inst setDoNotTouch $frozen
    }
    if {[llength $trims]} {
        error "eco: the trims run again on their own result would swap [llength $trims] buffers"
    }
    puts "eco: the trims run again on their own result change nothing"
}

# Mend hold at this corner
# Each round takes every endpoint below the margin, and on its worst path
# swaps the cell with the largest budget that has a slower flavour and
# keeps the guard after the charge.
if {$step eq "hold"} {
    set budget [read_pairs $budget_file]
    set swaps [read_pairs $swap_file]
    if {![dict size $budget]} { error "eco: no setup budget in $budget_file; run the record step first" }
    set count 0
    for {set round 1} {$round <= $eco(rounds)} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $eco(hold_margin)]
        if {![llength $paths]} break
        set swapped 0
        foreach path $paths {
            set best ""
            set best_budget -1e9
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                set inst [$pin instance]
                set name [get_full_name $inst]
                if {![dict exists $budget $name]} continue
                set db_inst [sta::sta_to_db_inst $inst]
                set master [$db_inst getMaster]
                if {[$master isSequential] || [$master isBlock] || [$db_inst isDoNotTouch]} continue
                if {[slower [$master getName]] eq ""} continue
                if {[dict get $budget $name] > $best_budget} {
                    set best $inst
                    set best_budget [dict get $budget $name]
                }
            }
            if {$best eq "" || $best_budget - $eco(swap_cost) < $eco(setup_guard)} continue
            set name [get_full_name $best]
            set old [[[sta::sta_to_db_inst $best] getMaster] getName]
            set new [slower $old]
            replace_cell $best $new
            dict set budget $name [expr {$best_budget - $eco(swap_cost)}]
            if {![dict exists $swaps $name]} { dict set swaps $name $old }
            puts [format "eco: round %d: %s %s -> %s for %s (%.1f ps)" $round $name $old $new \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            incr swapped
        }
        puts "eco: round $round, [llength $paths] endpoints under $eco(hold_margin) ps of hold, $swapped cells swapped"
        incr count $swapped
        if {!$swapped} break
    }
    write_pairs $budget_file $budget
    write_pairs $swap_file $swaps
    puts "eco: $count swaps in $mode mode at $corner"
}

# Undo the swaps on paths that miss setup
if {$step eq "check"} {
    set swaps [read_pairs $swap_file]
    set undone 0
    for {set round 1} {$round <= $eco(rounds)} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set undo {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} continue
                set name [get_full_name [$pin instance]]
                if {[dict exists $swaps $name] && $name ni $undo} { lappend undo $name }
            }
        }
        if {![llength $undo]} break
        foreach name $undo {
            replace_cell [sta::find_instance $name] [dict get $swaps $name]
            dict unset swaps $name
            puts "eco: undone $name, on a path that misses setup"
            incr undone
        }
    }
    write_pairs $swap_file $swaps
    puts "eco: [dict size $swaps] cells keep a slower flavour, $undone swaps undone"
    dict for {name old} $swaps {
        puts "eco: kept $name [[[sta::sta_to_db_inst [sta::find_instance $name]] getMaster] getName] (was $old)"
    }
}

# Buffer the load pins over the slew limit, and route their nets again
# The limit is the tighter of the Liberty pin limit and eco(slew_limit).
# Only the new buffers move in legalization: every other cell is locked.
# The driver's old net loses its wires, and the incremental global router
# routes it and the new net. The detailed router then routes every net of
# the top again from the global routes (sixth pass: four iterations, 34
# minutes with 8 threads, 20 GB), so the step runs only where a pin is
# over the limit, and the later steps time the new wires.
proc slew_violators {file} {
    set_max_transition $::eco(slew_limit) [current_design]
    report_check_types -max_slew -violators -digits 1 > $file
    set pins {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
            lappend pins [list $name $slew $limit]
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: unparsed slew line: $line"
        }
    }
    close $channel
    return $pins
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$step eq "slew"} {
    source flow/vidalia_dpc/stage_settings.tcl
    set violators [slew_violators $eco_dir/slew_before.rpt]
    puts "eco: [llength $violators] pins over $eco(slew_limit) ps of slew or their Liberty limit"
    if {[llength $violators]} {
        set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
        set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)
        global_route -start_incremental
        set master [[ord::get_db] findMaster $eco(slew_buffer)]
        if {$master eq "NULL"} { error "eco: no cell $eco(slew_buffer)" }
        set touched {}
        set new_insts {}
        set count 0
        foreach violator $violators {
            lassign $violator name slew limit
            set pin [get_pins [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
            if {[llength $pin] != 1} { error "eco: pin $name not found" }
            if {[get_property $pin direction] ne "input"} {
                puts "eco: $name is a driver pin; not mended by a buffer at a load"
                continue
            }
            set load_inst [sta::sta_to_db_inst [$pin instance]]
            set iterm [$load_inst findITerm [get_property $pin lib_pin_name]]
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq ""} { error "eco: the net of $name has no driving cell" }
            lassign [inst_centre $driver] x0 y0
            lassign [inst_centre $load_inst] x1 y1
            set inst [odb::dbInst_create $block $master eco_slew_buffer_$count]
            $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $inst setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block eco_slew_net_$count]
            $iterm disconnect
            $iterm connect $new_net
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $new_net
            lappend touched $net
            lappend new_insts $inst
            puts [format "eco: %s at %.1f ps (limit %.1f): %s from %s, placed halfway" $name $slew $limit \
                [$inst getName] [$driver getName]]
            incr count
        }
        # Legalize the new buffers alone
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        legalize
        foreach inst $locked { $inst setPlacementStatus PLACED }
        foreach net [lsort -unique $touched] {
            set wire [$net getWire]
            if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        set_thread_count $route(threads)
        detailed_route \
            -output_drc $eco_dir/slew_route_drc.rpt \
            -droute_end_iter $route(end_iteration) \
            -verbose 1
        puts "eco: $count slew buffers placed and routed"
    }
    write_db $::env(ECO_OUTPUT)
    puts "eco: wrote $::env(ECO_OUTPUT)"
    # Time the result on fresh wires, and pass them on
    # Extraction alone leaves the timer without the wires, so they are read
    # back before the check. The later steps read the new parasitics and
    # budget. No database is written after extraction.
    if {[llength $violators]} {
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        set left [slew_violators $eco_dir/slew_after.rpt]
        puts "eco: [llength $left] pins over $eco(slew_limit) ps of slew or their Liberty limit after the repair"
        foreach violator $left { puts "eco: left [join $violator { }]" }
        record_budget
    }
}

report_worst "after"
report_checks -path_delay min -format full_clock_expanded > $eco_dir/${step}_${mode}_${corner}_hold.rpt
report_checks -path_delay max -format full_clock_expanded > $eco_dir/${step}_${mode}_${corner}_setup.rpt

# The record step changes no cell, and extraction rewrites the encoding of
# every wire that it reads: a database written after it failed sign-off's
# routing and drc checks (M2 minimum area, corner spacing, V1 enclosure).
# So that step passes its input on unchanged, and no other step extracts.
if {$step in {record trimcheck}} {
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    puts "eco: copied $::env(ECO_INPUT) to $::env(ECO_OUTPUT) unchanged"
} elseif {$step ne "slew"} {
    write_db $::env(ECO_OUTPUT)
    puts "eco: wrote $::env(ECO_OUTPUT)"
}
