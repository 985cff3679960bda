# Paths through the ERROR register

set check eco_paths
set ::flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set corner [setting PATHS_CORNER slow]
set mode [setting PATHS_MODE func]
set register [setting PATHS_REGISTER {u_axi_slave/error_flags*}]

if {[catch {
    flat_read $corner $mode

    # Find the register's flops
    set flops [get_cells -quiet $register]
    if {[llength $flops] == 0} {
        abandon "no flop matches $register"
    }
    puts "$check: [llength $flops] flops match $register"

    # Report the worst setup and hold paths into and out of them
    set found 0
    foreach side {max min} {
        foreach {direction pins} [list into [get_pins -of_objects $flops -filter "direction == input"] \
                "out of" [get_pins -of_objects $flops -filter "direction == output"]] {
            set option [expr {$direction eq "into" ? "-to" : "-from"}]
            set ends [find_timing_paths -path_delay $side $option $pins -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
            }
            if {$worst eq ""} {
                abandon "no constrained $side path $direction $register in $mode mode"
            }
            set start [get_full_name [get_property $worst startpoint]]
            set finish [get_full_name [get_property $worst endpoint]]
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            puts [format "%s: worst %s path %s the register, %s mode at %s: %.1f ps, %s -> %s" $check \
                $kind $direction $mode $corner [ps [$worst slack]] $start $finish]
            puts "FIGURE eco_paths_${mode}_${kind}_[string map {{ } _} $direction]_$corner [format %.1f [ps [$worst slack]]]"
            sta::report_path_ends [list $worst]
            incr found
        }
    }
    puts "$check: SUMMARY PASS, $found paths reported"
} message]} {
    abandon $message
}
