# SLVT-heavy lane for the cell-mix check

# Swap every RVT cell of the lane for its SLVT twin, which puts the lane and
# the sum over all levels above the SLVT limit.
read_db $::env(BAD_SOURCE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swap_slvt: $swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
