set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports

# Electrical ECO on the routed database, ahead of fill: constant nets split so that each
# tie cell sits beside its loads, a buffer at each port that reaches more than one pin,
# clock leaf nets that are too slow at TT split between their buffer and a twin, then slew,
# setup and hold repair, and an incremental route of the nets whose pins changed.
read_db $build/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# corners
# Setup is repaired at SS, hold at SS and FF; TT is loaded for the clock slew limit only.
define_corners slow fast typical
foreach file $::env(SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIBS) { read_liberty -corner fast $file }
foreach file $::env(TYPICAL_LIBS) { read_liberty -corner typical $file }
set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# parasitics
# Extraction in this session would drop the router's patches from the database that is
# written at the end, so the parasitics come from the route stage's file. Nets that the ECO
# creates have none and are timed with their pin loads only; they are short by construction.
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/rdh_func.sdc

set summary [open $reports/eco_summary.rpt w]
proc note {text} {
  global summary
  puts $summary $text
  flush $summary
  puts "eco: $text"
}

proc report_slack {title} {
  note $title
  foreach {corner side} {slow max fast max slow min fast min} {
    set scene [sta::find_scene $corner]
    note [format "  %-5s %s  worst %8.1f ps  total %10.1f ps" $corner \
      [expr {$side eq "max" ? "setup" : "hold "}] \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}

# Worst clock pin slew at TT in ps, and the slew violations of data pins.
proc clock_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set typical [list [sta::find_scene typical]]
  return [tcl::mathfunc::max [$vertex slew_scenes_string rise $typical max 0 1] \
    [$vertex slew_scenes_string fall $typical max 0 1]]
}
proc report_electrical {title} {
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [clock_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
  }
  note [format "%s: %d slew, %d capacitance violations; %d clock pins over 60 ps at TT, worst %.1f ps" \
    $title [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $over $worst]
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

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

report_slack "before"
report_electrical "before"
set before [net_pins]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# weak drivers
# repair_design leaves a weak driver at the end of a long routed wire: the last register of
# scan chain 1 drives its chain's output port and logic with a slew of 334 ps at SS. A
# buffer beside each register output over 290 ps takes over its net. They are found before
# any edit, while every net still has its extracted parasitics.
set slew_buffers 0
foreach pin [all_registers -output_pins] {
  if {[get_property $pin slew_max] > 290.0} {
    set driver [sta::sta_to_db_pin $pin]
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_${slew_buffers}_ -net_name eco_slew_${slew_buffers}_
    incr slew_buffers
  }
}
note "slew buffers beside weak drivers: $slew_buffers"

# constant nets
# Hierarchical synthesis leaves one tie cell for a constant that crosses into many modules;
# its net ran across the die with 182 loads and a slew of 2 ns. Each cell that reads such
# a constant gets a tie cell of its own beside it. Ties that feed only a macro's pins stay.
set tie_cells 0
set tie_nets 0
foreach inst [$block getInsts] {
  set tie_master [$inst getMaster]
  if {![string match TIE* [$tie_master getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      continue
    }
    dict lappend loads [$load getName] $iterm
  }
  if {[dict size $loads] <= 4} {
    continue
  }
  incr tie_nets
  dict for {name iterms} $loads {
    set load [$block findInst $name]
    set tie [odb::dbInst_create $block $tie_master eco_tie_${tie_cells}_]
    set tie_net [odb::dbNet_create $block eco_tie_${tie_cells}_]
    [$tie getFirstOutput] connect $tie_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tie_net
    }
    lassign [$load getLocation] x y
    place_at $tie $x $y
    incr tie_cells
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
note "constant nets: $tie_nets split, $tie_cells tie cells added"

# port buffers
# Every port that reaches more than one pin gets a buffer beside it, so that the port sees
# one known load (inputs) or one known driver (outputs). The clock ports drive the root
# buffers of their trees already.
set port_buffers 0
set buffer_master [master BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
    continue
  }
  if {[$bterm getName] in {clk cfg_clk} || [llength [$net getITerms]] <= 1} {
    continue
  }
  set name eco_port_[string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_net]
  set input [$buffer findITerm A]
  set output [$buffer findITerm Y]
  if {[$bterm getIoType] eq "INPUT"} {
    # loads move to the buffer's output, the port keeps its net and drives the buffer
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    $input connect $net
    $output connect $port_net
  } else {
    # the port moves to the buffer's output, the logic keeps its net
    $bterm disconnect
    $bterm connect $port_net
    $input connect $net
    $output connect $port_net
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "port [$bterm getName] has no placed pin"
  }
  place_at $buffer $x $y
  incr port_buffers
}
note "port buffers: $port_buffers added"

# clock leaf nets
# A few leaf nets of the result queues reach registers up to 80 um from their buffer and
# exceed the clock slew limit of 60 ps at TT by up to 5 ps. The farther half of such a net's
# registers moves to a twin of the leaf buffer, fed from the same net and placed among them,
# so that their latency stays that of one buffer stage.
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[clock_slew $pin] > 55.0} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaf_nets [$net getName] $net
  }
}
set twins 0
dict for {name net} $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    note "clock net $name is driven by [[$driver_inst getMaster] getName], left as it is"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set sinks [lsort -real -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set twin [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_twin_${twins}_]
  set twin_net [odb::dbNet_create $block eco_clock_twin_${twins}_]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set sx 0.0
  set sy 0.0
  foreach sink $far {
    lassign $sink distance iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  place_at $twin [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  incr twins
}
note "clock leaf nets: [dict size $leaf_nets] over 55 ps at TT, $twins split with a twin buffer"

# slew and timing repair
report_electrical "after the edits, new nets without parasitics"
repair_design -slew_margin 10
report_electrical "after slew repair"

repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 3
set_dont_use $::env(DONT_USE)

# Unchanged cells are locked while the placer legalizes, so that only new and resized cells move.
# New and resized cells keep one free site on each side: a new cell that abutted a routed
# register left its scan pins without an access point for the router (DRT-1231).
set locked {}
set padded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
note "legalizing $padded new or resized cells with one free site on each side"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# touched nets
set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
note "touched nets [llength $touched]"
report_slack "after the edits, on the route stage's parasitics"

write_db $build/5_eco_placed.odb

# reroute
# Two ECO runs stopped in the third pass of detailed routing with DRT-1231 on the same two
# register pins, on nets that the ECO did not touch: the router found no access point when
# it ripped them up. Their nets are routed anew from the start.
foreach name {
  {g_tree[1].u_tree.g_pair[0].u_node/g_entry[0].data_q[20]$_DFF_P_/SI}
  {g_bank[0].u_bank/g_queue_slot[0].slot_data[106]$_DFF_P_/SE}
} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
note "nets routed anew [llength $touched]"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
repair_antennas
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
note "detailed route violations [drt::detailed_route_num_drvs]"
note "antenna violations [ant::antenna_violation_count]"
if {![design_is_routed]} {
  error "some nets are not routed after the ECO"
}
close $summary

write_db $build/5_eco.odb
