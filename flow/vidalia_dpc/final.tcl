# Vidalia-DPC top fill and final database

set top_build build/vidalia_dpc
set report_dir $top_build/reports

read_db $top_build/5_route.odb
source flow/vidalia_dpc/stage_settings.tcl

# Fill every row
# Plain filler cells only, because decap cells carry M1 shapes that can
# break spacing to the routed wires. Taps stay where they are.
filler_placement $final(fill_cells)
global_connect
check_placement -verbose
report_design_area

write_db $top_build/6_final.odb
write_def $top_build/6_final.def
puts "final: wrote $top_build/6_final.odb and $top_build/6_final.def"
