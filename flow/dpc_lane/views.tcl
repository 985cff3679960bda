# ASAP7 timing views

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM

# Read both corners in every flavour
# The slow corner times setup and the fast corner hold. Flavours are
# listed with LVT first, as in synthesis. The kit's SIMPLE files give some
# arcs from output pins, which the timer ignores with a warning each.
suppress_message STA 1212
define_corners slow fast
foreach flavour {LVT RVT SLVT} {
  foreach {corner tag} {slow SS fast FF} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $libraries/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
}

# Estimate wires with the platform's layer values
source $platform/setRC.tcl

# Keep repair off cells that the platform bars
# The flops without a scan twin stay barred, so repair never brings one back.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}]
