# Vidalia-DPC top fill and final database

set top_build build/vidalia_dpc
set report_dir $top_build/reports

read_db $top_build/5_eco.odb
source flow/vidalia_dpc/stage_settings.tcl

# Fill every row
# Plain filler cells only, because decap cells carry M1 shapes that can
# break spacing to the routed wires. Each flavour has its own implant, so
# every flavour's fillers are offered. Taps stay where they are.
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
source flow/common/clock_release.tcl
release_clock_network
global_connect
check_placement -verbose
report_design_area

write_db $top_build/6_final.odb
write_def $top_build/6_final.def
puts "final: wrote $top_build/6_final.odb and $top_build/6_final.def"
