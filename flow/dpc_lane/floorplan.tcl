# dpc_lane floorplan

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/dpc_lane/settings.tcl
source flow/common/scan_replace.tcl

# Read the cells and the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog build/dpc_lane/1_synth.v
link_design dpc_lane
source flow/dpc_lane/views.tcl
read_sdc constraints/dpc_lane.func.sdc
set block [ord::get_db_block]

# Swap plain flops for scan flops
set swapped [scan_replace $floorplan(scan_enable)]
puts "floorplan: $swapped flops replaced by scan flops"

# Size the core from the cell area after scan replacement
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Keep the starting cell area for the floorplan check
odb::dbDoubleProperty_create $block starting_cell_area_um2 $cell_area

set core_height [expr {$floorplan(core_rows) * $row_height}]
set core_width [expr {$floorplan(core_sites) * $site_width}]
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

# Create the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

# Tie cells next to their loads
repair_tie_fanout [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Pin groups, west to east along the south edge
# North lanes are placed R0 and south lanes MX, so this order reads the same
# from the spine in both rows. Inputs from T2 and dpc_config sit west, the
# memory's pins in the middle, and the outputs to T3 east. The clock pin is
# at the middle of the edge, where the top's spine trunk taps each lane and
# from where the lane's own tree reaches every corner with the least wire.
# The memory's pins are split evenly around it, in bus order.
proc bus {name} {
  set bits {}
  foreach port [get_ports $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}
set west [concat {scan_en} [bus {scan_in[*]}] [bus {scan_out[*]}] \
  {rst_n run cfg_we} [bus {cfg_cell[*]}] [bus {cfg_term[*]}] [bus {cfg_wdata[*]}] \
  {ram_load} [bus {ram_row[*]}] {smp_valid} [bus {smp_prev[*]}] [bus {smp_word[*]}] \
  [bus {smp_ptr[*]}]]
set memory [concat [bus {ram_addr[*]}] [bus {ram_rdata[*]}]]
set half [expr {[llength $memory] / 2}]
set middle_west [lrange $memory 0 [expr {$half - 1}]]
set middle_east [lrange $memory $half end]
set east [concat [bus {dac_sel[*]}] [bus {dac_bin[*]}]]

# Check that the groups hold every signal port exactly once
set grouped [lsort [concat $west $memory clk $east]]
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
if {$grouped ne [lsort $ports]} {
  error "floorplan: pin groups and ports differ"
}

# Place the pins
# Neighbouring pins alternate between M3 and M5, each on its own track
# grid. The clock pin takes M5 for its lower resistance.
set track(M3) {0.009 0.036}
set track(M5) {0.012 0.048}
set pin_width(M3) 0.018
set pin_width(M5) 0.024
set pin_length 0.288
set pin_index 0
proc place_group {pins from to {layers {M3 M5}}} {
  global track pin_width pin_length pin_index
  set pitch [expr {($to - $from) / [llength $pins]}]
  set x [expr {$from + $pitch / 2}]
  foreach pin $pins {
    set layer [lindex $layers [expr {$pin_index % [llength $layers]}]]
    lassign $track($layer) offset spacing
    set snapped [expr {$offset + round(($x - $offset) / $spacing) * $spacing}]
    place_pin -pin_name $pin -layer $layer -location [list $snapped [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width($layer) $pin_length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr pin_index
  }
  puts [format "floorplan: %d pins from %.2f to %.2f um, pitch %.3f um" [llength $pins] $from $to $pitch]
}
set centre [expr {$die_width / 2}]
set edge_gap 2.0
set clock_gap 0.5
set memory_span [expr {0.38 * $die_width}]
place_group $west $edge_gap [expr {$centre - $memory_span / 2 - $edge_gap}]
place_group $middle_west [expr {$centre - $memory_span / 2}] [expr {$centre - $clock_gap}]
place_group {clk} [expr {$centre - $clock_gap}] [expr {$centre + $clock_gap}] {M5}
place_group $middle_east [expr {$centre + $clock_gap}] [expr {$centre + $memory_span / 2}]
place_group $east [expr {$centre + $memory_span / 2 + $edge_gap}] [expr {$die_width - $edge_gap}]

# Insert taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Build the power grid
# Rails on M1 and M2 follow the rows, M5 stripes run north to south, and the
# M6 straps east to west are the lane's supply pins, which the top joins
# from M7.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins $floorplan(supply_pin_layer)
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# Report and save
report_design_area
check_setup
write_db build/dpc_lane/2_floorplan.odb
puts "floorplan: wrote build/dpc_lane/2_floorplan.odb"
