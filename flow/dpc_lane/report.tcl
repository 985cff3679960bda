# dpc_lane timing and size report

set report build/dpc_lane/reports/3_place.rpt
file mkdir [file dirname $report]
close [open $report w]
proc say {text} {
  global report
  puts $text
  set out [open $report a]
  puts $out $text
  close $out
}

# Count cells by kind and flavour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set taps 0
array set flavours {L 0 R 0 SL 0}
array set kind {scan 0 plain 0 gate 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag
  incr flavours($tag)
  if {[string match SDF* $name]} { incr kind(scan) }
  if {[string match DFF* $name]} { incr kind(plain) }
  if {[string match ICG* $name]} { incr kind(gate) }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
set die [$block getDieArea]
say [format "outline %.3f x %.3f um, core area %.1f um2" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
say [format "cells %d (taps and end caps %d more), area %.1f um2, utilization %.1f%%" \
  $cells $taps $area [expr {100 * $area / $core_area}]]
say [format "flavours LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
  $flavours(L) $flavours(R) $flavours(SL) [expr {100.0 * $flavours(SL) / $cells}]]
say "scan flops $kind(scan), plain flops $kind(plain), clock gates $kind(gate)"

# Registers of each pipeline stage, by unit and register name
set stage_patterns {
  L1 {u_input.*}
  L2 {u_therm_rotate.*}
  terms {u_term_bank.*}
  L3 {u_group_select.table_rows* u_csa_tree.term_rows* u_output.on_delayed* u_output.tag_delayed*}
  L4 {u_csa_tree.sum_rows* u_output.on_aligned* u_output.tag_aligned*}
  L5 {u_output.dac_sel* u_output.dac_bin*}
}
set registers [all_registers -cells -edge_triggered]
set staged 0
foreach {stage patterns} $stage_patterns {
  set members {}
  foreach register $registers {
    set name [get_full_name $register]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $register
        break
      }
    }
  }
  set stage_cells($stage) $members
  incr staged [llength $members]
}
say "registers [llength $registers], of which $staged in the stages below"

# Path groups by pipeline stage
set gates [get_pins -hierarchical */ENA]
set groups [list \
  "L1 -> L2" [list -from $stage_cells(L1) -to $stage_cells(L2)] \
  "L2 -> L3" [list -from [concat $stage_cells(L2) $stage_cells(terms)] -to $stage_cells(L3)] \
  "L3 -> L4" [list -from $stage_cells(L3) -to $stage_cells(L4)] \
  "L4 -> L5" [list -from $stage_cells(L4) -to $stage_cells(L5)] \
  "term writes" [list -from $stage_cells(terms) -to $stage_cells(terms)] \
  "gate enables" [list -to $gates] \
  "smp_word" [list -from [get_ports {smp_word[*] smp_prev[*] smp_valid}]] \
  "smp_ptr" [list -from [get_ports {smp_ptr[*]}]] \
  "control" [list -from [get_ports {rst_n run ram_row[*] ram_load cfg_*}]] \
  "ram_rdata" [list -from [get_ports {ram_rdata[*]}]] \
  "ram_addr" [list -to [get_ports {ram_addr[*]}]] \
  "dac" [list -to [get_ports {dac_sel[*] dac_bin[*]}]] \
]

# Tabulate the worst setup path of each group at the slow corner
say ""
say [format "%-14s %10s %10s %9s" group "slack ps" "TNS ps" failing]
foreach {group selection} $groups {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths {*}$selection -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq ""} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    say [format "%-14s %10s" $group "no paths"]
    continue
  }
  say [format "%-14s %10.1f %10.1f %9d" $group [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

# Totals at each corner
say ""
foreach {scene side} {slow max fast min} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
  set path [lindex $paths 0]
  say [format "%s %s worst slack %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [$path slack]]]
}
report_tns -max
report_tns -min

# Full worst path of each group
foreach {group selection} $groups {
  say "\nWorst setup path, $group"
  report_checks {*}$selection -path_delay max -scenes slow -format full \
    -fields {fanout capacitance slew} -digits 1 >> $report
}
puts "place: wrote $report"
