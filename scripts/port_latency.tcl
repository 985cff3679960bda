# Clock latency at the port registers

set flat_read_only 1
set check port_latency
source [file join [file dirname [info script]] flat_timing.tcl]
set corner [setting PORT_CORNER slow]
if {$corner ni {slow fast}} {
    abandon "PORT_CORNER must be slow or fast"
}
set fast_file [setting PORT_LATENCY_FAST build/own-checks/port_latency_FF.csv]
set header "corner,bank,clock,registers,mean_ps,min_ps,max_ps,spread_ps,early_mean_ps"

# Find the registers at one end of the paths of a port group
# The clock pins are returned, taken from the registers of the given clock
# whose cell holds the path's start or end pin. One path per endpoint
# finds every endpoint, but the startpoints of an output need all of its
# paths.
proc bank_registers {bank clock end args} {
    set count [expr {$end eq "endpoint" ? 1 : 1000}]
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
        -endpoint_path_count $count -unique_paths_to_endpoint]
    set found {}
    set others {}
    foreach path_end $ends {
        set pin [get_full_name [get_property $path_end $end]]
        set cell [file dirname $pin]
        if {[dict exists $::clock_pins $clock $cell]} {
            dict set found [dict get $::clock_pins $clock $cell] 1
        } else {
            dict set others $pin 1
        }
    }
    puts "$::check: $bank: [llength $ends] paths, [dict size $found] $clock registers"
    if {[dict size $others]} {
        puts "$::check: $bank: [dict size $others] $end pins are no $clock register, for example [lindex [dict keys $others] 0]"
    }
    return [dict keys $found]
}

# Summarize the arrivals at a set of clock pins
proc summary {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        foreach side {max min} {
            set arrival [get_property [get_pins $pin] arrival_${side}_rise]
            if {![string is double -strict $arrival] || $arrival <= 0} {
                abandon "the arrival at $pin is $arrival, not a positive number"
            }
            if {$side eq "max"} {
                lappend late $arrival
            } else {
                lappend early $arrival
            }
        }
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    return [dict create registers [llength $pins] \
        mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] min $low max $high \
        spread [expr {$high - $low}] early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

if {[catch {
    set corner_name [flat_read $corner func]

    # Propagate every clock, so that an unbuilt tree cannot read as zero
    set_propagated_clock [all_clocks]

    # List the registers of each clock by cell
    set clock_pins {}
    foreach clock {clk_core clk_cfg} {
        dict set clock_pins $clock {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            dict set clock_pins $clock [file dirname $name] $name
        }
        puts "$check: $clock reaches [dict size [dict get $clock_pins $clock]] registers"
    }

    # Find the port banks
    set axi_inputs [get_ports -filter "direction == input" axi_*]
    set axi_outputs [get_ports -filter "direction == output" axi_*]
    set banks [dict create \
        sample [list clk_core [bank_registers sample clk_core endpoint -from [get_ports {smp_data[*] smp_valid}]]] \
        dac [list clk_core [bank_registers dac clk_core startpoint -to [get_ports {dac_sel[*] dac_bin[*]}]]] \
        axi_capture [list clk_cfg [bank_registers axi_capture clk_cfg endpoint -from $axi_inputs]] \
        axi_launch [list clk_cfg [bank_registers axi_launch clk_cfg startpoint -to $axi_outputs]]]

    # Measure each bank and each whole clock
    set rows [list $header]
    foreach bank [concat [dict keys $banks] clk_core clk_cfg] {
        if {[dict exists $banks $bank]} {
            lassign [dict get $banks $bank] clock pins
        } else {
            set clock $bank
            set pins [dict values [dict get $clock_pins $clock]]
        }
        if {![llength $pins]} {
            judge $bank/registers 0 "no $clock register found"
            continue
        }
        set figures [summary $pins]
        dict with figures {
            puts [format "%s: %s at %s: %d %s registers, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps, early mean %.1f ps" \
                $check $bank $corner_name $registers $clock $mean $min $max $spread $early_mean]
            foreach name {mean min max spread early_mean} {
                puts [format "FIGURE port_latency_%s_%s_%s_ps %.1f" $bank $corner_name $name [set $name]]
            }
            lappend rows [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f" $corner_name $bank $clock \
                $registers $mean $min $max $spread $early_mean]
        }
    }

    # Keep the fast corner for the slow session
    if {$corner eq "fast"} {
        file mkdir [file dirname $fast_file]
        set stream [open $fast_file w]
        puts $stream [join $rows "\n"]
        close $stream
        puts "$check: wrote $fast_file for the slow session"
        puts [format "%s: SUMMARY %s, %d misses at %s" $check [expr {$misses ? "FAIL" : "PASS"}] $misses $corner_name]
        exit [expr {$misses ? 1 : 0}]
    }

    # Add the fast corner
    # A file older than the top netlist belongs to another build.
    if {![file readable $fast_file]} {
        abandon "fast corner figures $fast_file are missing; run with PORT_CORNER=fast first"
    }
    if {[file mtime $fast_file] < [file mtime [setting TOP_NETLIST build/signoff/vidalia_dpc/layout/final.v]]} {
        abandon "fast corner figures $fast_file are older than the top netlist"
    }
    set stream [open $fast_file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[lindex $lines 0] ne $header} {
        abandon "$fast_file does not start with the expected header"
    }
    set fast_rows [lrange $lines 1 end]
    foreach line $fast_rows {
        set values [split $line ,]
        if {[llength $values] != 9 || [lindex $values 0] ne "FF"} {
            abandon "unparsed line in $fast_file: $line"
        }
        foreach value [lrange $values 4 8] {
            if {![string is double -strict $value]} {
                abandon "unparsed figure in $fast_file: $line"
            }
        }
    }
    judge fast_corner [expr {[llength $fast_rows] == [llength $rows] - 1}] \
        "[llength $fast_rows] rows read from $fast_file against [expr {[llength $rows] - 1}] at SS"

    # Write the table, each bank at SS and then at FF
    set table [list $header]
    foreach row [lrange $rows 1 end] {
        lappend table $row
        set bank [lindex [split $row ,] 1]
        foreach line $fast_rows {
            if {[lindex [split $line ,] 1] eq $bank} {
                lappend table $line
            }
        }
    }
    set table_file [setting PORT_LATENCY_CSV build/handoff/port_latency.csv]
    file mkdir [file dirname $table_file]
    set stream [open $table_file w]
    puts $stream [join $table "\n"]
    close $stream
    puts "$check: wrote $table_file"

    # Write the table for the documents
    set run [setting PORT_LATENCY_RUN ""]
    if {$run eq ""} {
        set netlist [setting TOP_NETLIST build/signoff/vidalia_dpc/layout/final.v]
        set run "$netlist of [clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M}]"
    }
    set rst_file [setting PORT_LATENCY_RST [file rootname $table_file].rst]
    set stream [open $rst_file w]
    puts $stream ".. Generated by scripts/port_latency.tcl from $run. Do not edit."
    puts $stream ""
    puts $stream "Clock latency at the port registers"
    puts $stream "==================================="
    puts $stream ""
    puts $stream "This table was generated by scripts/port_latency.tcl from $run."
    puts $stream "Latency is the late arrival of the rising edge at the register clock pin,"
    puts $stream "measured flat from the clock port in the functional mode. The sample bank"
    puts $stream "holds the first registers after smp_data and smp_valid, the DAC bank the"
    puts $stream "registers that drive dac_sel and dac_bin, and the AXI banks the registers"
    puts $stream "that capture the axi inputs and drive the axi outputs. The rows clk_core"
    puts $stream "and clk_cfg cover every register of the clock over both levels, the"
    puts $stream "memories included. The port budgets of the hand-off constraints refer to"
    puts $stream "the top's own registers instead, as the header of each constraints file"
    puts $stream "states."
    puts $stream ""
    puts $stream ".. list-table::"
    puts $stream "   :header-rows: 1"
    puts $stream ""
    set headings {Bank Clock Corner Registers "Mean (ps)" "Min (ps)" "Max (ps)" "Spread (ps)"
        "Early mean (ps)"}
    puts $stream "   * - [join $headings "\n     - "]"
    foreach line [lrange $table 1 end] {
        lassign [split $line ,] corner_label bank clock registers mean low high spread early
        set cells [list $bank $clock $corner_label $registers $mean $low $high $spread $early]
        puts $stream "   * - [join $cells "\n     - "]"
    }
    close $stream
    puts "$check: wrote $rst_file"
    foreach line $table {
        puts "$check: $line"
    }
} message]} {
    abandon "the run stopped: $message"
}

puts [format "%s: SUMMARY %s, %d misses" $check [expr {$misses ? "FAIL" : "PASS"}] $misses]
exit [expr {$misses ? 1 : 0}]
