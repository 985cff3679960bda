# dpc_lane fill and final database

read_db build/dpc_lane/5_vt.odb
source flow/dpc_lane/settings.tcl
source flow/dpc_lane/stage_settings.tcl

# Fill every row
# Plain filler cells only. Decap cells carry M1 shapes that can break
# spacing to wires once the lane is routed. Taps stay where they are.
filler_placement $final(fill_cells)
source flow/common/clock_release.tcl
release_clock_network
global_connect
check_placement -verbose
report_design_area

write_db build/dpc_lane/6_final.odb
write_def build/dpc_lane/6_final.def
puts "final: wrote build/dpc_lane/6_final.odb and build/dpc_lane/6_final.def"
