# Vidalia-DPC ECO fill and final database

source flow/vidalia_dpc_eco/compare.tcl
source flow/vidalia_dpc_eco/folders.tcl

read_db $eco_build/5_eco.odb

# Fill every row
# The same fill as the top's final stage: plain filler cells of every
# flavour, no decap, taps where they are.
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

# Check that no start cell moved
check_start_cells final $start_file

write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
puts "final: wrote $eco_build/6_final.odb and $eco_build/6_final.def"
