# dpc_lane scan chains

read_db build/dpc_lane/3_place.odb
source flow/dpc_lane/settings.tcl
source flow/dpc_lane/stage_settings.tcl
source flow/dpc_lane/views.tcl
source flow/common/scan_stitch.tcl
read_sdc constraints/dpc_lane.func.sdc

# Order the flops by location
# The lane has one clock edge on every branch, so chains mix the datapath
# and term write branches freely and need no lockup latch.
set chains [scan_stitch_order $scan(chains) $scan(column_width)]
set index 0
foreach chain $chains {
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}

# Join the chains to the scan ports
set index 0
foreach chain $chains {
  scan_stitch_chain $chain "scan_in\[$index\]" "scan_out\[$index\]" $scan(port_buffer)
  incr index
}

# Record the order for the shift simulation
file mkdir build/dpc_lane/reports
scan_stitch_report $chains {scan_in[%d]} {scan_out[%d]} build/dpc_lane/reports/scan_chains.txt
puts "scan: wrote build/dpc_lane/reports/scan_chains.txt"

# Legalize the port buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db build/dpc_lane/3_scan.odb
puts "scan: wrote build/dpc_lane/3_scan.odb"
