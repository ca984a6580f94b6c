source flow/load.tcl

read_db $build/floorplan.odb
read_sdc constraints/rdh_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan replacement
# Every flop becomes SDFHx1 of its own flavour, with SE on scan_en. SDFH has only QN, like the
# DFFHQNx1 that synthesis maps to, so D, CLK and QN keep their nets. The platform's dont-use
# list keeps the resizer off SDFH, so the flops stay at x1.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
    error "no scan replacement for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}
global_connect
puts "scan replacement: $replaced flops"

# global placement
# The density target is the free-area utilization plus 15 points, which leaves the
# repair steps room beside the logic they buffer.
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.75, $cell_area / $free_area + 0.15)}]
puts [format "free-area utilization %.1f%%, placement density %.2f" [expr {100.0 * $cell_area / $free_area}] $density]
global_placement -timing_driven -routability_driven -density $density
global_connect

# scan chains by location
source scripts/scan_stitch.tcl
global_connect

write_db $build/global_place.odb
