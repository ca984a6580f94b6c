set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports

read_db $build/6_final.odb
set block [ord::get_db_block]

# corners
define_corners slow fast
foreach file $::env(SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIBS) { read_liberty -corner fast $file }
set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# parasitics
# Extraction in this session would drop the router's patches from the database that is
# written at the end, so the parasitics come from a file: sign-off's or the flow's own.
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set ::clock_tree_built 1
read_sdc constraints/rdh_func.sdc

proc report_slack {title} {
  global reports
  set report [open $reports/eco_summary.rpt a]
  puts $report $title
  foreach {corner side} {slow max fast max slow min fast min} {
    set scene [sta::find_scene $corner]
    puts $report [format "  %-5s %s  worst %8.1f ps  total %10.1f ps" $corner \
      [expr {$side eq "max" ? "setup" : "hold "}] \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
  close $report
}

# The pins of every net, to find afterwards the nets that an edit touched.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

close [open $reports/eco_summary.rpt w]
report_slack "before"

# timing repair
remove_fillers
set before [net_pins]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 10
set_dont_use $::env(DONT_USE)

# Unchanged cells are locked while the placer legalizes, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# touched nets
set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
set report [open $reports/eco_summary.rpt a]
puts $report "touched nets [llength $touched]"
close $report

# reroute
if {[llength $touched]} {
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  repair_antennas
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/eco_antennas.rpt
  set report [open $reports/eco_summary.rpt a]
  puts $report "detailed route violations [drt::detailed_route_num_drvs]"
  puts $report "antenna violations [ant::antenna_violation_count]"
  close $report
} else {
  global_route -end_incremental
}

# fill
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/7_eco.odb
write_def $build/7_eco.def
report_slack "after, on the parasitics read before the edit"
