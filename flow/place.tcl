source flow/load.tcl

read_db $build/global_place.odb
read_sdc constraints/rdh_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# control net trees
source flow/fanout.tcl

# electrical repair
# The constraints hold scan_en at a constant, which hides its tree from the repair, so the
# case analysis is lifted for it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup repair at SS with the functional constraints
# The SDC already holds the 5% derates and the uncertainty. The margin covers what the clock
# tree and routing take from the placement estimate: the release 1.3 build met setup by 1.8 ps
# here, repaired without a margin, and its routed design missed by 13.4 ps on the flow's
# extraction, with every cell of its worst paths at SLVT by the ECO (runs/018).
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def

# reports
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

set cells 0
set slvt 0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set summary [open $reports/place_summary.rpt a]
puts $summary "standard cells (no taps) $cells, flops $flops, clock gates $gates"
puts $summary [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/place_worst.rpt

# named paths
# Cells keep their module instance path in their names, so each unit is found by name.
set all_cells [get_cells *]
proc report_unit {label option objects} {
  global reports
  if {![llength $objects]} {
    error "no cell matches the $label paths"
  }
  set file [open $reports/place_paths.rpt a]
  puts $file "\n$label: worst path $option [llength $objects] objects"
  close $file
  report_checks -path_delay max $option $objects -fields {slew capacitance fanout} -digits 1 >> $reports/place_paths.rpt
}

close [open $reports/place_paths.rpt w]
foreach {label option pattern} {
  bank_update -to g_bank*u_bank/update_sum*
  bank -through g_bank*u_bank/*
  tree_node -through g_tree*/*
  combine -through u_combine/*
  crossbar -through u_crossbar/*
} {
  set cells {}
  foreach cell $all_cells {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  report_unit $label $option $cells
}
set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
report_unit macro_read -through [get_pins -of_objects $macros -filter "direction == output"]

# control net trees in both modes
# scan_en is freed from its case analysis and timed as a port of clk with the 40% port budget
# of the mode. A tree deeper than 6 or a slew over the 320 ps limit stops the stage.
set report [open $reports/place_fanout.rpt w]
set failures {}
foreach mode {func shift} {
  read_sdc constraints/rdh_$mode.sdc
  set budget [expr {0.4 * [get_property [get_clocks clk] period]}]
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -max $budget [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  foreach name $built {
    lassign [buffer_tree [$block findNet $name]] sinks buffers depth nets
    set worst 0.0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    set through [sta::find_net $name]
    set setup [get_property [lindex [find_timing_paths -through $through -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $through -path_delay min] 0] slack]
    puts $report [format "%-5s %s: %d sinks, %d buffers, depth %d, worst slew %.1f ps, setup %.1f ps, hold %.1f ps" \
      $mode $name [llength $sinks] [llength $buffers] $depth $worst $setup $hold]
    if {$depth > 6 || $worst > 320.0} {
      dict set failures $name [format "depth %d, worst slew %.1f ps" $depth $worst]
    }
  }
}
close $report
if {[dict size $failures]} {
  error "control net trees out of limits: $failures"
}
