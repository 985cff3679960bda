# Router DRC over the ECO area

source flow/vidalia_dpc/stage_settings.tcl

foreach name {AREA_DB AREA_FILE AREA_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "eco_area_drc: set $name"
        exit 1
    }
}
foreach path [list $::env(AREA_DB) $::env(AREA_FILE)] {
    if {![file readable $path]} {
        puts stderr "eco_area_drc: cannot read $path"
        exit 1
    }
}

# Read the ECO area
set box ""
set channel [open $::env(AREA_FILE)]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "eco"} { set box [lrange $line 1 4] }
}
close $channel
if {[llength $box] != 4} {
    puts stderr "eco_area_drc: $::env(AREA_FILE) has no eco box"
    exit 1
}

# Check the area with the router's rules
# The box is the one that the ECO route checks after its release, widened
# by the same 1 um.
read_db $::env(AREA_DB)
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
set margin [ord::microns_to_dbu 1.0]
drt::check_drc -output_file $::env(AREA_REPORT) \
    -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# Count the markers
set channel [open $::env(AREA_REPORT)]
set text [read $channel]
close $channel
set total [regexp -all -line {^\s*violation type} $text]
puts [format "eco_area_drc: %s, %.1f x %.1f um: %d markers" $::env(AREA_DB) \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}] $total]
foreach {- type} [regexp -all -inline -line {^\s*violation type: (.*)$} $text] {
    dict incr types $type
}
if {$total} {
    dict for {type count} $types { puts "eco_area_drc:   $type $count" }
}
