# Start database netlist

read_db $::env(ECO_START_DB)

# Leave out taps and fill, which carry no signal
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(ECO_START_NETLIST)
puts "start_netlist: wrote $::env(ECO_START_NETLIST) from $::env(ECO_START_DB)"
