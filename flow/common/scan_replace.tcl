# Scan flop replacement

# Swap every plain ASAP7 flop for its scan twin of the same drive and flavour,
# and return the number swapped. OpenROAD's own scan_replace crashes on
# ASAP7, so the swap is done in odb. SE joins the net of the scan enable
# port. SI joins the flop's own QN, which keeps the netlist functional in
# both modes and gives QN the load of a chain until the chains are stitched
# by location.
proc scan_replace {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_replace: port $scan_enable has no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
      error "scan_replace: no scan twin for $master"
    }

    # Record the connections
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }

    # Replace the flop under its own name
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return $swapped
}
