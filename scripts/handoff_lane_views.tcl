# Lane timing view with supply pins
#
# tclsh scripts/handoff_lane_views.tcl LEF SOURCE_LIB OUTPUT_LIB

set check handoff_lane_views

proc abandon {reason} {
    global check
    puts "$check: FAIL $reason"
    exit 1
}

if {$argc != 3} {
    abandon "usage: tclsh scripts/handoff_lane_views.tcl LEF SOURCE_LIB OUTPUT_LIB"
}
lassign $argv lef_path source_path output_path
foreach path [list $lef_path $source_path] {
    if {![file readable $path] || [file size $path] == 0} {
        abandon "$path is missing or empty"
    }
}

# Find the supply pins of the abstract
set input [open $lef_path]
set pin ""
set supplies {}
set sizes {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
        lappend sizes [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line -> use]} {
        dict set supplies $pin [dict get {POWER primary_power GROUND primary_ground} $use]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $input
set power [dict keys [dict filter $supplies value primary_power]]
set ground [dict keys [dict filter $supplies value primary_ground]]
if {[llength $power] != 1 || [llength $ground] != 1} {
    abandon "$lef_path has power pins {$power} and ground pins {$ground}, expected one of each"
}
puts "$check: $lef_path has power pin $power and ground pin $ground"

# Take the outline of the abstract as the cell area
# The abstract's size is the lane's die box, as write_abstract_lef gives it.
if {[llength $sizes] != 1} {
    abandon "$lef_path gives [llength $sizes] sizes, expected one"
}
lassign [lindex $sizes 0] width height
set outline [string trimright [string trimright [format %.6f [expr {$width * $height}]] 0] .]
puts "$check: $lef_path is $width x $height um, area $outline um2"

# Read the view that write_timing_model gave
set input [open $source_path]
set lines [split [read $input] \n]
close $input
set voltage ""
foreach line $lines {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage]} break
}
if {$voltage eq ""} {
    abandon "$source_path has no nom_voltage"
}

# Rewrite the supplies and relate every signal pin to them
# The supply pins come out of write_timing_model as plain inputs, so each
# must be exactly that (an input of zero load with no arc) before it is
# replaced, to avoid dropping a pin that carries timing.
set output_lines {}
set depth 0
set in_cell 0
set supplies_written 0
set supply_body ""
set supply_depth -1
set supplies_seen {}
set pin_depth -1
set pin_related 0
set related_pins 0
set area_lines 0
set source_area ""
foreach line $lines {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]

    # Collect a supply pin's group until it closes
    if {$supply_depth >= 0} {
        append supply_body [string trim $line] " "
        incr depth [expr {$opens - $closes}]
        if {$depth <= $supply_depth} {
            set body [string trim [regsub {\}\s*$} $supply_body ""]]
            if {![regexp {^direction : input; capacitance : 0(\.0*)?;$} $body]} {
                abandon "$supply_name in $source_path is more than a plain input of zero load: $body"
            }
            lappend supplies_seen $supply_name
            set supply_depth -1
        }
        continue
    }

    # Mark the model and give the cell its outline as area
    if {$depth == 1 && [regexp {^(\s*)comment\s*:} $line -> indent]} {
        set line "${indent}comment                        : \"dpc_lane timing model, supplies as pg_pin groups\";"
    }
    if {$in_cell && $depth == 2 && [regexp {^(\s*area\s*:\s*)([0-9.]+)\s*;?\s*$} $line -> attribute source_area]} {
        set line "$attribute$outline;"
        incr area_lines
    }

    if {$depth == 1 && [regexp {^\s*cell\s*\(} $line]} {
        set in_cell 1
    }

    # Write the supplies ahead of the first signal pin
    if {$in_cell && $depth == 2 && !$supplies_written && [regexp {^\s*(pin|bus)\s*\(} $line]} {
        foreach {name type} [list $power primary_power $ground primary_ground] {
            lappend output_lines "    pg_pin(\"$name\") {" \
                "      voltage_name : \"$name\";" \
                "      pg_type : $type;" \
                "    }"
        }
        set supplies_written 1
    }

    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$} $line -> name]} {
        if {[dict exists $supplies $name]} {
            set supply_name $name
            set supply_body ""
            set supply_depth $depth
            incr depth [expr {$opens - $closes}]
            continue
        }
        set pin_depth $depth
        set pin_related 0
    }

    lappend output_lines $line
    incr depth [expr {$opens - $closes}]

    # Relate the signal pin after its direction
    if {$pin_depth >= 0 && $depth == $pin_depth + 1 && [regexp {^(\s*)direction\s*:} $line -> indent]} {
        lappend output_lines "${indent}related_power_pin : \"$power\";" "${indent}related_ground_pin : \"$ground\";"
        set pin_related 1
        incr related_pins
    }
    if {$pin_depth >= 0 && $depth <= $pin_depth} {
        if {!$pin_related} {
            abandon "a pin that ends before [string trim $line] in $source_path has no direction"
        }
        set pin_depth -1
    }
}
if {$depth != 0} {
    abandon "$source_path ends inside a group (depth $depth)"
}
foreach name [list $power $ground] {
    set count [llength [lsearch -all -exact $supplies_seen $name]]
    if {$count != 1} {
        abandon "$source_path lists $name $count times as a plain pin, expected once"
    }
}
if {!$supplies_written || $related_pins == 0} {
    abandon "$source_path has no cell with signal pins"
}
if {$area_lines != 1} {
    abandon "the cell in $source_path has $area_lines area attributes, expected one"
}

# Insert the supply voltages after the nominal one
set index [lsearch -regexp $output_lines {^\s*nom_voltage\s*:}]
set output_lines [linsert $output_lines [expr {$index + 1}] \
    "  voltage_map ($power, $voltage);" "  voltage_map ($ground, 0.0);"]

# Write through a temporary file, so that a failed run leaves no view
set temporary $output_path.partial
set output [open $temporary w]
puts -nonewline $output [join $output_lines \n]
close $output
file rename -force $temporary $output_path
puts "$check: wrote $output_path, $power (primary_power, $voltage V) and $ground (primary_ground) as pg_pin, $related_pins signal pins related to them, area $outline um2 (source $source_area)"
