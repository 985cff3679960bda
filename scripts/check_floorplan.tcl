# Floorplan and scan check

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "dpc_lane"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$design/3_place.odb"}]
puts "check_floorplan: $design from $database"
source flow/$design/settings.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Count misses and print every result
set misses 0
proc check {name passed detail} {
  global misses
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc layer_level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# Starting utilization
# The floorplan stage records the cell area after scan replacement, before
# taps, as a property of the block.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set property [odb::dbDoubleProperty_find $block starting_cell_area_um2]
if {$property eq "NULL"} {
  check utilization 0 "the database has no starting cell area"
} else {
  set utilization [expr {[$property getValue] / $core_area}]
  check utilization [expr {abs($utilization - $floorplan(utilization)) <= 0.01}] \
    [format "%.2f%% at the start, target %.0f%% within one point" \
      [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}]]
}

# Aspect ratio
set aspect [expr {double([$core dx]) / [$core dy]}]
check aspect [expr {abs($aspect - $floorplan(aspect)) <= 0.05}] \
  [format "core %.3f x %.3f um, width over height %.3f, target %.2f" \
    [microns [$core dx]] [microns [$core dy]] $aspect $floorplan(aspect)]

# Keep-outs
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
check placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"
check core_keepout [expr {$outside == 0}] \
  [format "%d cells outside the core, which keeps %.3f um from the die edge" \
    $outside $floorplan(core_margin)]
set covered 0
set blockages [$block getBlockages]
foreach blockage $blockages {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
        [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      incr covered
    }
  }
}
check blockages [expr {$covered == 0}] \
  "$covered cells on [llength $blockages] placement blockages"

# Pin edges and layers
set die [$block getDieArea]
set wrong_edge {}
set wrong_layer {}
set signal_pins 0
set supply_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ni $supply_layers} { lappend supply_layers $layer }
        continue
      }
      incr signal_pins
      set edges {}
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      set allowed 0
      foreach edge $edges {
        if {$edge in $floorplan(pin_edges)} { set allowed 1 }
      }
      if {!$allowed} { lappend wrong_edge [$bterm getName] }
      if {$layer ni $floorplan(pin_layers)} { lappend wrong_layer [$bterm getName] }
    }
  }
}
check pin_edges [expr {![llength $wrong_edge]}] \
  "$signal_pins signal pins, [llength $wrong_edge] off the $floorplan(pin_edges) edge [lrange $wrong_edge 0 4]"
check pin_layers [expr {![llength $wrong_layer]}] \
  "[llength $wrong_layer] signal pins off $floorplan(pin_layers) [lrange $wrong_layer 0 4]"
check supply_pins [expr {$supply_pins > 0 && $supply_layers eq $floorplan(supply_pin_layer)}] \
  "$supply_pins supply pins on [join $supply_layers {, }], target $floorplan(supply_pin_layer)"

# Routing layers
set top_level [layer_level $floorplan(top_layer)]
lassign [split $floorplan(signal_layers) -] lowest highest
check routing_layers \
  [expr {[$block getMaxRoutingLayer] == [layer_level $highest] && [layer_level $highest] <= $top_level}] \
  "signal routing up to level [$block getMaxRoutingLayer] ($floorplan(signal_layers)), top layer $floorplan(top_layer)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check grid_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $floorplan(top_layer)"

# Scan flops on the scan enable
# SE may reach the port through repair buffers, so the check walks back
# through buffers to the first other driver.
proc driver_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set plain {}
set scan 0
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {DFF*} $master] && ![string match {SDF*} $master]} continue
  set matched 0
  foreach pattern $floorplan(scan_cells) {
    if {[string match $pattern $master]} { set matched 1 }
  }
  if {!$matched} {
    lappend plain [$inst getName]
    continue
  }
  incr scan
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [driver_of $enable] ne $floorplan(scan_enable)} {
    incr off_enable
  }
}
check scan_flops [expr {$scan > 0 && ![llength $plain]}] \
  "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 2]"
check scan_enable [expr {$off_enable == 0}] \
  "$off_enable scan flops whose SE does not reach $floorplan(scan_enable)"

# Clock gates
set gates 0
set idle 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set matched 0
  foreach pattern $floorplan(clock_gates) {
    if {[string match $pattern $master]} { set matched 1 }
  }
  if {!$matched} continue
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] < 2} { incr idle }
}
check clock_gates [expr {$gates > 0 && $idle == 0}] "$gates clock gates, $idle driving nothing"

# Supply connections
# Every supply pin of every instance must be on a supply net after
# global_connect, or the cell is dead in silicon while timing looks fine.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply_connect [expr {![llength $floating]}] \
  "[llength $floating] supply pins off their supply net [lrange $floating 0 4]"

# Verdict
if {$misses} {
  puts "check_floorplan: $misses checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
