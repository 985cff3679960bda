# dpc_lane clock tree

read_db build/dpc_lane/3_scan.odb
source flow/dpc_lane/settings.tcl
source flow/dpc_lane/stage_settings.tcl
source flow/dpc_lane/views.tcl
read_sdc constraints/dpc_lane.func.sdc
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

# Free the scan enable
# The functional constraints hold scan_en at 0, which would leave every
# shift path from QN to the next SI unrepaired. With it free, hold repair
# sees both paths into each flop.
unset_case_analysis [get_ports $floorplan(scan_enable)]

# Estimate clock wires on M5
# The platform's default of 51 ohm/um is for the lower layers. The tree is
# routed on M4 to M6, and M5 has about 19 ohm/um.
set_wire_rc -clock -layer $cts(wire_layer)

# Build the tree
# LVT buffers only. Small clusters keep every leaf net short, to stay
# inside the clock pin slew limit at the typical corner. Balancing loads
# are left out, because the tree builder finds no layout for the cells that
# it picks for them (CTS-0118).
clock_tree_synthesis \
  -root_buf $cts(root_buffer) \
  -buf_list $cts(buffers) \
  -sink_clustering_enable \
  -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/dpc_lane/clock_report.tcl
clock_report build/dpc_lane/reports/4_cts_tree.rpt

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Lift the early sinks
# The builder hangs a few flops on an upper level of the tree, where they
# take the clock about 15 ps ahead of every other flop and set the lane's
# skew (two fall_mask flops on the first 1.2 build, 233 ps against 249 ps
# for the next). Flops more than cts(early_gap) ahead of the first
# percentile get one stage buffer for each net that they share.
proc flop_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_full_name [get_lib_cells -of_objects [$pin instance]]]
    if {![string match *SDF* $cell] && ![string match *DFF* $cell]} continue
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}
set block [ord::get_db_block]
set arrivals [flop_arrivals]
set floor [lindex $arrivals [expr {[llength $arrivals] / 100}] 0]
set groups [dict create]
foreach item $arrivals {
  lassign $item arrival name
  if {$arrival >= $floor - $cts(early_gap)} break
  set pin [get_pins $name]
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  dict lappend groups [[$iterm getNet] getName] $iterm
  puts [format "cts: %s at %.1f ps, first percentile %.1f ps" $name $arrival $floor]
}
set index 0
dict for {net_name iterms} $groups {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(early_buffer)] clkbuf_early_$index]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_early_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr index
}
puts "cts: $index stage buffers in front of early flops"
if {$index} {
  detailed_placement
  estimate_parasitics -placement
  set arrivals [flop_arrivals]
  puts [format "cts: flops from %.1f to %.1f ps after the lift" [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}
clock_report build/dpc_lane/reports/4_tree.rpt

# Freeze the clock network
source flow/common/clock_freeze.tcl
freeze_clock_network {clk}

# Save the tree stage
write_db build/dpc_lane/4_tree.odb
puts "cts: wrote build/dpc_lane/4_tree.odb"
