set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports

# Electrical edits ahead of routing (flow/electrical.tcl)
# The first sign-off run found a tie cell driving a constant across the die, ports that
# reach more than one pin and three clock leaf nets over the clock slew limit at TT
# (runs/005). They are mended on the clock-tree database, so that the route stage repairs
# and routes the final netlist once. The clock leaf nets are judged on global route
# parasitics; the edits are written to a database of their own, since the parasitics
# estimator refuses repair after edits made outside the resizer (EST-0104), and the route
# stage starts a fresh session from it.
read_db $build/4_cts.odb

# corners
define_corners slow fast typical
foreach file $::env(SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIBS) { read_liberty -corner fast $file }
foreach file $::env(TYPICAL_LIBS) { read_liberty -corner typical $file }
set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/rdh_func.sdc

set summary [open $reports/edits_summary.rpt w]
source flow/electrical.tcl

# global route, as in the route stage, for the clock leaf nets' parasitics
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M6 0.25
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing

# The global route estimate reads clock leaf pins higher than extraction after detailed
# routing: the slowest leaf net's pins read 81 ps here and 65.3 ps extracted (runs/006).
# Leaf nets with a pin over 45 ps here are split. At 50 ps, nets that read below it here
# reached 59.2 ps extracted (runs/007), 0.8 ps under the limit.
set clock_leaf_threshold 45.0
report_electrical "global route, before the edits" $clock_leaf_threshold
foreach limit {40 45 50 55 60} {
  set count 0
  foreach pin [clock_input_pins] {
    if {[clock_slew $pin] > $limit} {
      incr count
    }
  }
  note "  clock pins over $limit ps at TT: $count"
}

split_tie_nets 1
buffer_ports_beside 1
split_clock_leaves $clock_leaf_threshold 1
detailed_placement

# The edits and their legalization change the route of leaf nets that were not split: in
# the release 1.0 build (runs/009) the route stage's global route read two bank 0 result
# queue leaf nets at 79.0 and 75.8 ps that had read under 45 ps here before the edits,
# and they reached 62.4 ps extracted. So the leaves are judged again on a global route of
# the edited design, as the route stage will see it, and split again, for up to five
# more rounds.
set rounds 0
while 1 {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  incr rounds
  report_electrical "global route, after round $rounds of the edits" $clock_leaf_threshold
  set slow_leaves [split_clock_leaves $clock_leaf_threshold [expr {$rounds < 6}]]
  if {$slow_leaves == 0} {
    break
  }
  if {$rounds == 6} {
    note "$slow_leaves clock leaf nets still have a pin over $clock_leaf_threshold ps after $rounds rounds"
    break
  }
  detailed_placement
}
check_placement -verbose
global_connect
close $summary
write_db $build/5_0_edits.odb
