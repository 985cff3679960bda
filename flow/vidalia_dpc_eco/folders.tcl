# ECO folders and start database

# Read the folders that make passes
# No stage falls back to a default, because a stage run on another
# folder or start would change or judge another layout.
foreach name {ECO_NAME ECO_BUILD ECO_START} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "eco: $name is not set; run the ECO stages through make"
    }
}
set eco_name $::env(ECO_NAME)
set eco_build $::env(ECO_BUILD)
set start_file $::env(ECO_START)
if {![file readable $start_file]} {
    error "eco: cannot read the start database $start_file"
}
set report_dir $eco_build/reports
