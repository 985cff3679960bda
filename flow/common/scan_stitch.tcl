# Scan chain stitching

# Order every scan flop of the block into chains by location and join them
# from the scan input ports to the scan output ports. The flops are sorted
# into horizontal bands of equal count, one band a chain. Each chain runs
# east through the lower half of its band and back west through the upper
# half, so both of its ends lie at the west end, near the scan pins. Within
# a half band the flops are taken in columns, alternately upward and
# downward. Returns a list of chains, each a list of instance names.
proc scan_stitch_order {chain_count column_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($column_width * $dbu)}]

  # Collect the scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] \
        direction {increasing decreasing} {

      # Take columns west to east in the lower half, east to west above
      set columns [dict create]
      foreach flop $part {
        dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
      }
      set keys [lsort -integer -$direction [dict keys $columns]]
      set upward [expr {$direction eq "increasing"}]
      foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} { set column [lreverse $column] }
        foreach flop $column { lappend order [lindex $flop 0] }
        set upward [expr {!$upward}]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Join one chain. The first flop's SI is fed from the scan input port
# through a new buffer at the pin. The last flop's QN replaces the tie cell
# in front of the buffer that drives the scan output port, and the tie cell
# is removed once it has no load.
proc scan_stitch_chain {flops in_port out_port buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Feed the first flop from the input port
  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  set master [$db findMaster $buffer_master]
  set buffer_name "scan_in_buffer_[regsub -all {[^A-Za-z0-9]} $in_port _]"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "${buffer_name}_out"]
  [$buffer findITerm Y] connect $previous

  # Join each SI to the QN before it
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the output port from the last QN
  set out_net [[$block findBTerm $out_port] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    error "scan_stitch: $out_port has no driver"
  }
  set driver_input [$driver findITerm A]
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        break
      }
    }
  }
}

# Write the chain order
# Every SDFH flop shifts its SI to QN inverted, so a chain inverts once per
# flop and a bit reaches the output inverted when the chain length is odd.
proc scan_stitch_report {chains in_pattern out_pattern file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file_name w]
  puts $out "# chain scan_in scan_out flops inversions polarity wire_um"
  set index 0
  foreach chain $chains {
    set wire 0.0
    set previous ""
    foreach inst $chain {
      set box [$inst getBBox]
      set point [list [$box xMin] [$box yMin]]
      if {$previous ne ""} {
        set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
    set length [llength $chain]
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    puts $out [format "chain %d %s %s %d %d %s %.1f" $index \
      [format $in_pattern $index] [format $out_pattern $index] $length $length $polarity \
      [expr {$wire / $dbu}]]
    incr index
  }
  set index 0
  foreach chain $chains {
    puts $out ""
    puts $out "# chain $index, scan_in first"
    foreach inst $chain {
      puts $out [$inst getName]
    }
    incr index
  }
  close $out
}
