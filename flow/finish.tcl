set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports

read_db $build/5_eco.odb
set block [ord::get_db_block]

# names
# A Verilog netlist cannot hold a net and a cell of one name. The edits of commit 027ca21
# named each new tie cell and clock twin like its net, and the netlist readers of the
# sign-off run stopped on it (runs/006), so such a net takes a suffix. Names do not reach
# the layout.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}net
    if {[$block findNet $new] ne "NULL"} {
      error "net $new exists already"
    }
    $net rename $new
    incr renamed
  }
}
puts "finish: $renamed nets renamed that shared a cell's name"

# A port's net carries the port's name in the netlist. The port buffers of commit 027ca21
# moved an output port onto a new net and left the port's name on the logic's net, so the
# netlist had two nets of that name (two drivers, and a loop through the buffer). The
# logic's net takes a suffix and the port's net the port's name.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    if {[$block findNet ${name}_logic] ne "NULL"} {
      error "net ${name}_logic exists already"
    }
    $other rename ${name}_logic
  }
  $net rename $name
  incr renamed
}
puts "finish: $renamed port nets renamed to their port's name"

# filler cells
# Decap cells carry M1 shapes that can break spacing to routed wires, so only plain fillers go in.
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

write_db $build/6_final.odb
write_def $build/6_final.def

# final netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# parasitics for the views and the final timing
define_corners slow fast typical
foreach file $::env(SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIBS) { read_liberty -corner fast $file }
foreach file $::env(TYPICAL_LIBS) { read_liberty -corner typical $file }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
read_spef -corner typical $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/rdh_func.sdc

set report [open $reports/final_summary.rpt w]
foreach {corner side} {slow max fast max slow min fast min} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s %s  worst %8.1f ps  total %10.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold "}] \
    [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}

# electrical limits: Liberty's slew and capacitance at every corner, clock pin slew at TT
set worst 0.0
set over 0
set typical [list [sta::find_scene typical]]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [tcl::mathfunc::max [$vertex slew_scenes_string rise $typical max 0 1] \
    [$vertex slew_scenes_string fall $typical max 0 1]]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 60.0} {
    incr over
  }
}
puts $report [format "slew violations %d, capacitance violations %d; clock pins over 60 ps at TT %d, worst %.1f ps" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $over $worst]
close $report
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical.rpt
report_design_area >> $reports/final_summary.rpt
