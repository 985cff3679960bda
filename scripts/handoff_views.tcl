# Hand-off view read-back

set check handoff_views
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set misses 0

proc judge {name ok text} {
    global check misses
    if {!$ok} {
        incr misses
    }
    puts [format "%s: %s %s %s" $check [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

proc abandon {reason} {
    global check
    puts "$check: FAIL $reason"
    puts "$check: SUMMARY FAIL, the read-back could not run"
    exit 1
}

proc view {name} {
    global check handoff
    set path [file join $handoff $name]
    if {![file readable $path] || [file size $path] == 0} {
        abandon "$path is missing or empty"
    }
    return $path
}

# Count the tool's errors and warnings on each read
# OpenROAD reports a bad line of a view as a warning and goes on, so a
# view passes only if reading it printed neither.
proc read_clean {what command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        judge $what 0 "stopped: $message"
        return 0
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $output]
    judge $what [expr {$warnings == 0}] "read with $warnings warnings or errors"
    return [expr {$warnings == 0}]
}

set part [expr {[info exists ::env(HANDOFF_PART)] ? $::env(HANDOFF_PART) : "views"}]
if {$part ni {views top lane}} {
    abandon "HANDOFF_PART must be views, top or lane, not $part"
}
puts "$check: reading the $part part of $handoff"

# Read the kit's technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
puts "$check: read the kit's technology, cell and memory LEF"

# Read both abstracts
# A netlist is linked in a session of its own, because its module would
# clash with the view of the same name.
set abstracts [dict get {views {dpc_lane vidalia_dpc} top dpc_lane lane {}} $part]
foreach name $abstracts {
    read_clean "$name.lef" [list read_lef [view $name.lef]]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        judge "$name.lef/macro" 0 "defines no macro $name"
        continue
    }
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set pins [llength [$master getMTerms]]
    judge "$name.lef/macro" [expr {[$master getType] eq "BLOCK" && $pins > 0}] \
        [format "%s, %.3f x %.3f um, %d pins" [$master getType] $width $height $pins]
    set size($name) [list $width $height]
}

# Read every timing view
if {$part eq "views"} {
foreach name {dpc_lane vidalia_dpc} {
    foreach corner {slow typical fast} {
        set path [view ${name}_$corner.lib]
        read_clean [file tail $path] [list read_liberty $path]
        set library [sta::find_liberty ${name}_$corner]
        if {$library eq "NULL" || $library eq ""} {
            judge "[file tail $path]/cell" 0 "holds no library ${name}_$corner"
            continue
        }
        set cell [$library find_liberty_cell $name]
        judge "[file tail $path]/cell" [expr {$cell ne "NULL" && $cell ne ""}] "library ${name}_$corner, cell $name"
        if {$cell eq "NULL" || $cell eq "" || ![info exists size($name)]} continue

        # Check that the cell area is the abstract's outline
        # The timer holds the area in single precision, which at the top's
        # size rounds to steps of 0.008 um2, so 0.01 um2 is allowed.
        lassign $size($name) width height
        set area [get_property $cell area]
        set outline [expr {$width * $height}]
        judge "[file tail $path]/area" [expr {abs($area - $outline) <= 0.01}] \
            [format "%.3f um2, outline %.3f x %.3f um = %.3f um2" $area $width $height $outline]
    }
}
}

# Check that each timing view's pins match the abstract
foreach name [expr {$part eq "views" ? {dpc_lane vidalia_dpc} : {}}] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    set lef_pins {}
    set supply_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            dict set supply_pins [$term getName] [string tolower [$term getSigType]]
        } else {
            lappend lef_pins [$term getName]
        }
    }
    foreach corner {slow typical fast} {
        set library [sta::find_liberty ${name}_$corner]
        if {$library eq "NULL" || $library eq ""} continue
        set cell [$library find_liberty_cell $name]
        set lib_pins {}
        set lib_supplies {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend lib_pins [[$members next] bus_name]
                }
                $members finish
            } elseif {[$port is_pwr_gnd]} {
                dict set lib_supplies [$port bus_name] [sta::liberty_port_direction $port]
            } else {
                lappend lib_pins [$port bus_name]
            }
        }
        $iterator finish
        set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
        set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins || [dict exists $supply_pins $pin] ? [continue] : $pin}}]
        judge "${name}_$corner/pins" [expr {[llength $only_lef] == 0 && [llength $only_lib] == 0}] \
            "[llength $lef_pins] signal pins in the LEF, [llength $lib_pins] in the Liberty, only in the LEF: {[lrange $only_lef 0 4]}, only in the Liberty: {[lrange $only_lib 0 4]}"

        # Check that the supplies are pg pins of the abstract's type or absent
        # A supply listed as a plain pin would be a data input of the cell
        # to an integrator's tools.
        set plain [lmap pin $lib_pins {expr {[dict exists $supply_pins $pin] ? $pin : [continue]}}]
        set mismatched {}
        dict for {pin type} $lib_supplies {
            if {![dict exists $supply_pins $pin] || [dict get $supply_pins $pin] ne $type} {
                lappend mismatched "$pin ($type)"
            }
        }
        set described [expr {[dict size $lib_supplies] ? "pg pins {$lib_supplies}" : "no supply pins"}]
        judge "${name}_$corner/supplies" [expr {[llength $plain] == 0 && [llength $mismatched] == 0}] \
            "$described, LEF supplies {$supply_pins}, plain pins named as supplies: {$plain}, pg pins not in the LEF or of another type: {$mismatched}"
    }
}

# Link the netlist against the kit and the lane's views
if {$part eq "views"} {
    puts [format "%s: SUMMARY %s, %d misses" $check [expr {$misses ? "FAIL" : "PASS"}] $misses]
    exit [expr {$misses ? 1 : 0}]
}
set kit $platform/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
            SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $kit/asap7sc7p5t_[format $family $vt]
    }
}
read_liberty $kit/fakeram_256x128.lib
if {$part eq "top"} {
    read_liberty [view dpc_lane_slow.lib]
}
set design [dict get {top vidalia_dpc lane dpc_lane} $part]
read_clean $design.v [list read_verilog [view $design.v]]
read_clean "$design.v/link" [list link_design $design]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    abandon "the top netlist did not link"
}
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set lanes [expr {[dict exists $counts dpc_lane] ? [dict get $counts dpc_lane] : 0}]
set memories [expr {[dict exists $counts fakeram_256x128] ? [dict get $counts fakeram_256x128] : 0}]
set physical 0
dict for {master count} $counts {
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        incr physical $count
    }
}
set expected [dict get {top 8 lane 0} $part]
judge "$design.v/instances" [expr {$lanes == $expected && $memories == $expected && $physical == 0}] \
    "[llength [$block getInsts]] instances, $lanes dpc_lane, $memories fakeram_256x128, $physical fill or tap cells"
set unlinked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpc_lane"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unlinked
        }
    }
}
judge "$design.v/lane_pins" [expr {$unlinked == 0}] "$unlinked signal pins of the lane instances left unconnected"
set ports [llength [$block getBTerms]]
set stream [open [view $design.lef]]
set signal_pins 0
set supply 0
while {[gets $stream line] >= 0} {
    if {[regexp {^  PIN } $line]} {
        set supply 0
    } elseif {[regexp {^\s+USE (POWER|GROUND)} $line]} {
        set supply 1
    } elseif {[regexp {^  END } $line] && !$supply} {
        incr signal_pins
    }
}
close $stream
judge "$design.v/ports" [expr {$ports > 0 && $ports == $signal_pins}] "$ports ports, $signal_pins signal pins in $design.lef"

puts [format "%s: SUMMARY %s, %d misses" $check [expr {$misses ? "FAIL" : "PASS"}] $misses]
exit [expr {$misses ? 1 : 0}]
