# Vidalia-DPC top floorplan

set top_build build/vidalia_dpc
set read_physical 1
source flow/vidalia_dpc/libraries.tcl

# Load the netlist
read_verilog $top_build/1_synth.v
link_design vidalia_dpc
read_sdc constraints/vidalia_dpc.func.sdc
puts "floorplan: [llength [get_cells *]] instances linked"

# Swap the flops for scan flops
# The swap recreates each flop, so it comes before the fences take their
# members.
source flow/common/scan_replace.tcl
puts "floorplan: [scan_replace scan_en] flops swapped for scan flops"

# Find the macros
set block [ord::get_db_block]
set lanes {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dpc_lane" && [regexp {^u_lane(\d)$} [$inst getName] -> index]} {
        dict set lanes $index $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {^u_sram(\d)/} [$inst getName] -> index]} {
        dict set srams $index $inst
    }
}
if {[dict size $lanes] != 8 || [dict size $srams] != 8} {
    error "floorplan: found [dict size $lanes] lanes and [dict size $srams] table memories, expected 8 of each"
}

# Size the die from the lane outline
# The lanes stand flush with the core edges in two rows of four. The die
# height follows from the 1.6:1 aspect ratio, and what the lane rows leave
# of it is the spine.
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set site_width 0.054
set row_height 0.270
set margin 2.16
set channel 10.0
set aspect 1.6

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# place_macro puts a lane's pins on track, so the column pitch is a
# multiple of the M3, M5 and M7 track pitches (0.576 um).
set column_pitch [snap [expr {$lane_width + $channel}] 0.576]
set core_width [snap [expr {3 * $column_pitch + $lane_width}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [snap [expr {$die_width / $aspect}] [expr {2 * $row_height}]]
set spine_bottom [expr {$margin + $lane_height}]
set spine_top [expr {$die_height - $margin - $lane_height}]
set spine_height [expr {$spine_top - $spine_bottom}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

if {$spine_height < $sram_height + 40} {
    error "floorplan: spine of $spine_height um leaves too little room round the $sram_height um memories"
}
puts [format "floorplan: lane %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
    $lane_width $lane_height $die_width $die_height $spine_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the lanes
# North lanes are placed R0 and south lanes MX, so that every lane's pin
# edge faces the spine. Lanes 0 to 3 run west to east in the north row,
# lanes 4 to 7 in the south row.
set column_centres {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$margin + $column * $column_pitch}]
    lappend column_centres [expr {$x + $lane_width / 2}]
    place_macro -macro_name [[dict get $lanes $column] getName] \
        -location [list $x $spine_top] -orientation R0
    place_macro -macro_name [[dict get $lanes [expr {$column + 4}]] getName] \
        -location [list $x $margin] -orientation MX
}

# Place the table memories
# Two memories stand back to back under each lane column, centred on the
# spine. The north lane's memory is mirrored in y (MX), so its read data
# leave at its north end and its pins face west. The south lane's memory is
# mirrored in x (MY), so its pins face east and its read data stay at its
# south end.
set sram_bottom [expr {$spine_middle - $sram_height / 2}]
for {set column 0} {$column < 4} {incr column} {
    set centre [lindex $column_centres $column]
    place_macro -macro_name [[dict get $srams $column] getName] \
        -location [list [expr {$centre - $sram_width}] $sram_bottom] -orientation MX
    place_macro -macro_name [[dict get $srams [expr {$column + 4}]] getName] \
        -location [list $centre $sram_bottom] -orientation MY
}

# Report the macro positions
foreach inst [concat [dict values $lanes] [dict values $srams]] {
    set box [$inst getBBox]
    puts [format "floorplan: %-14s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Fence the spine logic
# T1, T2 and the prefix sum sit at the west end of the spine, the pointer
# and the configuration logic in the middle, and T3 at the east end. Each
# fence leaves 2 um to the memories and the lane rows. The fences are
# inclusive, but the legalizer still moves a cell of no group out of them,
# so later stages add each new cell that stands in a fence to its group
# before they legalize (join_fences in the stage settings).
# The reset synchronizers join the middle fence, because their outputs
# reach all eight lanes and both ends of the spine.
set keepout 2.0
set first_sram_west [expr {[lindex $column_centres 0] - $sram_width - $keepout}]
set last_sram_east [expr {[lindex $column_centres 3] + $sram_width + $keepout}]
set middle [expr {$die_width / 2}]
set middle_half_width [expr {($column_pitch - 2 * $sram_width) / 2 - $keepout - 4}]
set fence_bottom [expr {$spine_bottom + $keepout}]
set fence_top [expr {$spine_top - $keepout}]
set middle_modules {u_pointer u_config u_axi_slave u_core_reset_sync u_cfg_reset_sync u_core_reset_cfg_sync}
set fences [list \
    west [list u_prefix $margin $first_sram_west] \
    middle [list $middle_modules [expr {$middle - $middle_half_width}] [expr {$middle + $middle_half_width}]] \
    east [list u_output_bank $last_sram_east [expr {$die_width - $margin}]]]

foreach {name fence} $fences {
    lassign $fence modules x_low x_high
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $fence_bottom] \
        [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $fence_top]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach module $modules {
        foreach inst [$block getInsts] {
            if {[string match "$module/*" [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
    }
    if {$members == 0} {
        error "floorplan: fence $name found no instance of $modules"
    }
    puts [format "floorplan: fence %-6s %8.3f to %8.3f um, %d instances" $name $x_low $x_high $members]
}

# Place the pins
source flow/vidalia_dpc/pins.tcl

# Insert taps and cut rows round the macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keepout -halo_width_y $keepout

# Build the power grid
source flow/vidalia_dpc/pdn.tcl

write_db $top_build/2_floorplan.odb
puts "floorplan: wrote $top_build/2_floorplan.odb"
