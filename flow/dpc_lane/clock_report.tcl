# dpc_lane tree, timing and cell report

source /opt/signoff/sdc.tcl

proc clock_report {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  file mkdir [file dirname $file_name]
  set out [open $file_name w]

  # Count cells, flavours, tree and hold buffers
  set cells 0
  set area 0.0
  set slvt 0
  set hold_area 0.0
  set hold_cells 0
  set tree_cells 0
  set tree_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr tree_cells
      if {$name ni $tree_masters} { lappend tree_masters $name }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $out [format "cells %d, area %.1f um2, utilization %.1f%%" $cells $area [expr {100 * $area / $core_area}]]
  puts $out [format "SLVT %d cells, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $out [format "hold buffers %d cells, %.1f um2, %.2f%% of cell area" \
    $hold_cells $hold_area [expr {100 * $hold_area / $area}]]
  puts $out "clock tree cells $tree_cells ([join [lsort $tree_masters] {, }])"

  # Insertion delay at each flop, by corner and by branch
  # Branches are told apart by the net at the flop's clock pin: the lane
  # clock itself, the datapath gate, the row gate or a term write gate.
  set latencies [::clock_arrival::latencies]
  foreach clock [dict keys $latencies] {
    set by_corner [dict create]
    set by_branch [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
      set instance [sta::get_full_name [$pin instance]]
      if {[string match u_term_bank.cell_terms* $instance]} {
        set branch "term gates"
      } elseif {[string match u_input.row* $instance]} {
        set branch "row gate"
      } else {
        set branch "other"
      }
      dict for {corner seconds} $corners {
        set picoseconds [expr {$seconds * 1e12}]
        dict lappend by_corner $corner $picoseconds
        dict lappend by_branch "$corner,$branch" $picoseconds
      }
    }
    puts $out ""
    puts $out [format "%-8s %-8s %-12s %6s %9s %9s %9s %9s" clock corner branch flops "min ps" "max ps" "mean ps" "skew ps"]
    dict for {corner values} $by_corner {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-8s %-8s %-12s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner all \
        [llength $values] $low $high $mean [expr {$high - $low}]]
      foreach key [lsort [dict keys $by_branch "$corner,*"]] {
        set values [dict get $by_branch $key]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%-8s %-8s %-12s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner \
          [lindex [split $key ,] 1] [llength $values] $low $high $mean [expr {$high - $low}]]
      }
    }
  }

  # Worst slack and total negative slack
  puts $out ""
  foreach {scene side label} {slow max setup fast min hold slow min "hold (slow)" fast max "setup (fast)"} {
    # Read each slack before the next search, which frees the paths
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
    set worst [$path slack]
    set total 0.0
    set failing 0
    foreach endpoint [find_timing_paths -path_delay $side -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [$endpoint slack]}]
      incr failing
    }
    puts $out [format "%-12s %-5s WNS %8.1f ps, TNS %9.1f ps, %d failing endpoints" $label $scene \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  }

  # Worst paths
  puts $out ""
  close $out
  report_checks -path_delay max -scenes slow -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 -group_path_count 3 >> $file_name
  report_checks -path_delay min -scenes fast -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 -group_path_count 3 >> $file_name
  report_clock_skew -setup -scenes slow >> $file_name
  report_clock_skew -hold -scenes fast >> $file_name
  puts "report: wrote $file_name"

  # Echo the summary
  set input [open $file_name r]
  foreach line [split [read $input] "\n"] {
    if {[string match Startpoint* $line]} break
    puts $line
  }
  close $input
}
