set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports

# Detailed routing of the global-route database, then extraction and timing on the extracted
# parasitics. The route stage's summary goes on in the same report.
read_db $build/5_1_grt.odb

# corners
# SS and FF for the slack after extraction; TT for the clock slew limit.
define_corners slow fast typical
foreach file $::env(SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIBS) { read_liberty -corner fast $file }
foreach file $::env(TYPICAL_LIBS) { read_liberty -corner typical $file }
set_dont_use $::env(DONT_USE)

source $platform/setRC.tcl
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
set summary [open $reports/route_summary.rpt a]
source flow/electrical.tcl

# the route stage's layers: signals on M2 to M6, clocks on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
note "detailed route violations [drt::detailed_route_num_drvs]"
note "antenna violations [ant::antenna_violation_count]"
if {![design_is_routed]} {
  error "some nets are not routed"
}

# The router's patches are dropped by extraction, so the database is written first.
write_db $build/5_route.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
read_spef -corner typical $build/5_route.spef
report_slack "detailed route, extracted" $reports/route_summary.rpt
report_electrical "detailed route, extracted" 50.0
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/route_hold.rpt
close $summary
