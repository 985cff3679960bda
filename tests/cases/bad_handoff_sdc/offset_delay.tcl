#!/usr/bin/env tclsh
# Hand-off constraints with one delay 5 ps off

# Move the first -max input delay of the sample ports by 5 ps, so that the
# read-back must report their setup slacks as changed.
lassign $argv source_file target_file
if {$source_file eq "" || $target_file eq ""} {
    puts "offset_delay: FAIL usage: offset_delay.tcl HANDOFF_SDC OUTPUT_SDC"
    exit 1
}
set input [open $source_file]
set text [read $input]
close $input

set pattern {(set_input_delay -clock \S+ -max )(-?[0-9.]+)( \[get_ports \{smp_)}
if {![regexp $pattern $text -> head value tail]} {
    puts "offset_delay: FAIL no sample input delay in $source_file"
    exit 1
}
set moved [format %.3f [expr {$value + 5.0}]]
regsub $pattern $text "\\1$moved\\3" text

set output [open $target_file w]
puts -nonewline $output $text
close $output
puts "offset_delay: sample input delay moved from $value to $moved ps in $target_file"
