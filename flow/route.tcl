set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports

# Global route, timing repair on its parasitics and antenna repair. The database written at
# the end is the next stage's start (flow/detail_route.tcl), so that detailed routing, which
# is most of the build's time, can start again without this stage.
read_db $build/5_0_edits.odb

# corners
# Setup is repaired at SS, hold at SS and FF; TT is loaded for the clock slew limit only.
define_corners slow fast typical
foreach file $::env(SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIBS) { read_liberty -corner fast $file }
foreach file $::env(TYPICAL_LIBS) { read_liberty -corner typical $file }
set_dont_use $::env(DONT_USE)

source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/rdh_func.sdc

proc report_slack {title file} {
  note $title
  foreach {corner side} {slow max fast max slow min fast min} {
    set scene [sta::find_scene $corner]
    set worst [sta::worst_slack_scene $scene $side]
    set total [sta::total_negative_slack_scene_cmd $scene $side]
    note [format "  %-5s %s  worst %8.1f ps  total %10.1f ps" $corner \
      [expr {$side eq "max" ? "setup" : "hold "}] [expr {$worst * 1e12}] [expr {$total * 1e12}]]
  }
}
set summary [open $reports/route_summary.rpt w]
source flow/electrical.tcl

# global route
# Signals stay on M2 to M6, so M7 carries only the supply straps and the reserved tracks.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M6 0.25
pin_access
utl::teeStringBegin
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
set log [utl::teeStringEnd]

# overflow
# Detailed routing does not clear a congested global route in reasonable time, so the
# stage stops here and the congestion report shows where.
set overflow 0
foreach line [split $log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line -> total]} {
    set overflow $total
  }
}
note "global route overflow $overflow"
write_guides $build/route.guide
if {$overflow > 0} {
  write_db $build/5_1_grt_failed.odb
  error "global route left $overflow overflow, see $reports/congestion.rpt"
}

# timing repair on global route parasitics
estimate_parasitics -global_routing
report_slack "global route" $reports/route_summary.rpt
report_electrical "global route" 50.0
# The slew margin covers nets that the estimate reads below the limit and extraction above
# it: a placement buffer with 67 loads and a register output on a long wire (runs/005), and
# a placement buffer with 96 loads that a margin of 20% left at 326.3 ps extracted at FF,
# 2% over the limit of 320 ps (runs/008).
repair_design -slew_margin 30
# Detailed routing took 11 ps of setup and 8 ps of FF hold from the global route estimate
# (runs/007), so both are repaired here with margins that cover that shift.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 10
report_slack "global route, after the setup repair" $reports/route_summary.rpt
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 16
set_dont_use $::env(DONT_USE)
report_slack "global route, after the hold repair" $reports/route_summary.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "global route after repair" $reports/route_summary.rpt
# Legalization and the new routes of the repaired nets move setup again: the release 1.3
# build read -5.3 ps here after its repair to a 15 ps margin, and lost 8 ps more in detailed
# routing (runs/018). Under 10 ps, setup is repaired once more on the new global route.
if {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 < 10.0} {
  note "setup under 10 ps at SS after legalization: a second setup repair"
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair2.rpt
  estimate_parasitics -global_routing
  report_slack "global route after the second repair" $reports/route_summary.rpt
}
report_electrical "global route after repair" 50.0

# antennas
repair_antennas
check_placement -verbose
write_db $build/5_1_grt.odb
close $summary
