# dpc_lane hand-off netlist, parasitics and final timing

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff build/dpc_lane/handoff
file mkdir $handoff

read_db build/dpc_lane/6_final.odb
source flow/dpc_lane/settings.tcl
source flow/dpc_lane/views.tcl
source flow/dpc_lane/clock_report.tcl

# Write the netlist without fill and taps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff/dpc_lane.v
puts "handoff: wrote $handoff/dpc_lane.v"

# Extract the routed wires
# The platform has one rule set, so the slow and fast files hold the same
# extraction. The corners differ in their cells only.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $handoff/dpc_lane_$corner.spef
  puts "handoff: wrote $handoff/dpc_lane_$corner.spef"
}

# Time the final layout in functional mode
# Shift mode is timed by sign-off alone, because a second mode in this
# session would add its clock to the first.
# The parasitics are read before the constraints, so that the port budgets
# start from the routed mean arrival, and again after them, because the
# timer drops the port loads of a later set_load until then.
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/dpc_lane_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/dpc_lane.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $handoff/dpc_lane_$corner.spef
}
clock_report build/dpc_lane/reports/6_final.rpt
