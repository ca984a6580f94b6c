set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# corners
# Setup is closed at SS and hold at SS and FF. TT is loaded for the clock slew report only.
define_corners slow fast typical
foreach file $::env(SLOW_LIBS) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIBS) { read_liberty -corner fast $file }
foreach file $::env(TYPICAL_LIBS) { read_liberty -corner typical $file }
set_dont_use $::env(DONT_USE)

read_sdc constraints/rdh_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# macro clock buffers
# Each macro clock pin is 25 fF and has a clock gate of its own, so no macro sits on a net of
# registers and the pins stay connected while the tree is built. A buffer beside each pin
# drives it, and the branch balance below aligns it with the registers.
set macro_buffers {}
set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
foreach macro $macros {
  set box [[sta::sta_to_db_inst $macro] getBBox]
  foreach pin [get_pins -of_objects $macro -filter is_clock] {
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {double([$box xMin]) / $dbu}]
    } else {
      set x [expr {double([$box xMax]) / $dbu}]
    }
    set name [string trim [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _] _]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
      -buffer_name ${name}_buffer -net_name $name
    lappend macro_buffers ${name}_buffer
  }
}
detailed_placement

# clock tree
# The tree builder would balance each gate's own tree with delay buffers above the gate,
# where they run in every cycle, and it counts a tree gate's whole depth, which delays every
# other branch by that much. It builds the tree to the gates' clock pins instead, and the
# balance step below puts the delay under each gate.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -dont_use_dummy_load -no_insertion_delay
repair_clock_nets
detailed_placement

# The constraints are read again once the tree is built and its parasitics are estimated,
# so that the port delays follow the mean clock arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/rdh_func.sdc

# clock buffers sized to their load
# The tree builder uses BUFx12 throughout, and most of them drive 7 to 25 fF, where a BUFx12
# spends 2.7 times the internal energy of a BUFx4f for each edge. Every tree buffer starts at
# BUFx4f and steps up a size wherever a pin that it drives has a slew over 30 ps at TT. The
# estimate takes every clock wire on M3, since leaf nets route on M2 and M3.
proc driven_pins_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
                 -filter "direction == input"] {
    set worst [expr {max($worst, [clock_slew $pin])}]
  }
  return $worst
}

proc clock_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set typical [list [sta::find_scene typical]]
  return [tcl::mathfunc::max [$vertex slew_scenes_string rise $typical max 0 1] \
    [$vertex slew_scenes_string fall $typical max 0 1]]
}

set clock_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_buffers [get_cells -filter "ref_name == BUFx12_ASAP7_75t_L" clkbuf_*]
foreach inst $tree_buffers {
  replace_cell $inst [lindex $clock_sizes 0]
}
set_wire_rc -clock -layer M3
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set steps {}
  foreach inst $tree_buffers {
    if {[driven_pins_slew $inst] > 30.0} {
      lappend steps $inst
    }
  }
  foreach inst $steps {
    set size [lsearch $clock_sizes [get_property $inst ref_name]]
    replace_cell $inst [lindex $clock_sizes [expr {min($size + 1, [llength $clock_sizes] - 1)}]]
  }
  puts "clock buffer sizing round $round: [llength $steps] buffers stepped up"
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set counts [dict create]
foreach inst $tree_buffers {
  dict incr counts [get_property $inst ref_name]
}
puts "clock buffer sizes: $counts"
detailed_placement
estimate_parasitics -placement

# clock pin slew
# A few registers on the trunks sit far from their buffer and exceed the kit's clock slew
# limit of 60 ps at TT. Each gets a buffer halfway along its wire where the estimate is over
# 50 ps; the route stage splits the leaves that its own estimate still finds slow.
set slew_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[clock_slew $pin] > 50.0} {
    set sink [[sta::sta_to_db_pin $pin] getAvgXY]
    set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getAvgXY]
    set location [list [expr {([lindex $sink 1] + [lindex $driver 1]) / 2.0 / $dbu}] \
      [expr {([lindex $sink 2] + [lindex $driver 2]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name clock_slew_${slew_buffers}_ -net_name clock_slew_${slew_buffers}_
    incr slew_buffers
  }
}
estimate_parasitics -placement

# gated branch balance
# The gates' own trees differ in depth, so their registers spread by several buffer delays.
# Each branch whose registers are clocked early gets a buffer in every round, until it is
# within 10 ps (about half the delay of the buffer) of its clock's target, the 95th
# percentile of the gated branches' mean arrivals: the latest few branches set no target,
# since a single late one would delay them all. A register outside every gated branch is a
# branch of its own, and it sets no target either.
#
# The balance reads global route parasitics. With the placement estimate, which takes every
# clock wire on M5, the branches were balanced within a few ps, and after routing they
# spread over 40 ps (10% to 90%, runs/012): leaf and gate nets route on M2 and M3, and
# with BUFx4f drivers they weigh more in a branch's delay than the estimate shows. The
# global route sees most of that spread (its branch means and the extracted ones correlate
# with r = 0.87 in that build). Its arrivals are read, and the balance buffers placed, on
# a global route of the clock tree as it stands, with the route stage's layers.
source flow/clock_branches.tcl

# group gates
# A gate that clocks only other gates (a merge tree's) adds its own delay and its small tree
# to every register below it. Its clock input is moved up the trunk to the buffer whose
# lead comes closest to that added delay.
set moved_gates 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  lassign [gate_pins $gate] input output
  set loads [clock_sinks [[sta::sta_to_db_pin $output] getNet]]
  if {![llength $loads] || [llength [get_cells -of_objects $loads -filter "ref_name !~ ICG*"]]} {
    continue
  }
  set arrival [get_property $input arrival_max_rise]
  set added [expr {[mean_arrival $loads] - $arrival}]
  set iterm [sta::sta_to_db_pin $input]
  set net [$iterm getNet]
  set error $added
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set driver_input [sta::find_pin "[[$driver getInst] getName]/A"]
    set lead [expr {$arrival - [get_property $driver_input arrival_max_rise]}]
    if {abs($added - $lead) >= $error} {
      break
    }
    set error [expr {abs($added - $lead)}]
    set net [[sta::sta_to_db_pin $driver_input] getNet]
  }
  if {$net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $net
    incr moved_gates
  }
}
puts "tree gates moved up the trunk: $moved_gates"

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M6 0.25
pin_access
proc route_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
route_estimate

# The timer counts one clock pin of each macro as a register clock, so both are added.
set registers [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter is_clock]] {
  dict set registers $pin 1
}
set branches {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  lassign [gate_pins $gate] input output
  set sinks {}
  foreach pin [clock_sinks [[sta::sta_to_db_pin $output] getNet]] {
    if {[dict exists $registers $pin]} {
      lappend sinks $pin
      dict unset registers $pin
    }
  }
  if {[llength $sinks]} {
    lappend branches [list $input $sinks $gate]
  }
}
set gated [llength $branches]
# The two-flop synchronizers stay where the trunk clocks them, ahead of the gated branches.
# Their first stage takes an asynchronous input and their outputs change rarely, so hold
# repair on the few paths that they launch is cheaper than the seven balance buffers that
# each of them took, running in every cycle (runs/011).
set synchronizer_pattern {sync\w*\.(stage1|q)(\[|\$)}
set synchronizers 0
foreach pin [dict keys $registers] {
  if {[regexp $synchronizer_pattern [get_full_name $pin]]} {
    incr synchronizers
    continue
  }
  lappend branches [list $pin [list $pin] {}]
}
puts "synchronizer flops left out of the balance: $synchronizers"

# Macro clocks lead the registers. A macro needs 50 ps of hold on its inputs, which had
# over 330 ps of setup slack at SS, and its read data had the least setup slack of its
# paths (runs/011). Balanced level with the registers, the write clock of bank 0's upper
# macro came 44 ps after the register on its write data and left 4.2 ps of hold at FF.
set macro_lead 40.0
proc branch_lead {sinks} {
  foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
      return 0.0
    }
  }
  return $::macro_lead
}

set clock_means [dict create]
foreach branch [lrange $branches 0 [expr {$gated - 1}]] {
  lassign $branch input sinks
  if {[branch_lead $sinks] > 0.0} {
    continue
  }
  dict lappend clock_means [get_name [get_property $input clocks]] [mean_arrival $sinks]
}
set targets [dict create]
dict for {clock list} $clock_means {
  set list [lsort -real $list]
  dict set targets $clock [lindex $list [expr {[llength $list] * 95 / 100}]]
  puts [format "clock balance target of %s: %.1f ps (95%% of %d branches, max %.1f ps)" $clock \
    [dict get $targets $clock] [llength $list] [lindex $list end]]
}

set means [lsort -real [lmap branch [lrange $branches 0 [expr {$gated - 1}]] {mean_arrival [lindex $branch 1]}]]
puts [format "gated branches at SS before the balance: %d, mean arrival min %.1f, median %.1f, 90%% %.1f, max %.1f ps" \
  $gated [lindex $means 0] [lindex $means [expr {$gated / 2}]] [lindex $means [expr {$gated * 9 / 10}]] \
  [lindex $means end]]

# A balance buffer under a gate runs only while the gate is open, so it goes there, unless
# the gate's enable has less than 30 ps of setup slack, since the registers that drive the
# enable are delayed as well. Then it goes ahead of the gate. A branch gets one buffer for
# each 20 ps that it is early (about a BUFx2 and its wire on global route parasitics), so
# that few rounds are needed.
# The buffers are inserted in the database: the resizer's insertion refuses to run on
# global route parasitics after the edits above (EST-0104).
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set slow [sta::find_scene slow]
set balance_buffers 0
set below_gates 0
for {set round 0} {$round < 12} {incr round} {
  set early {}
  set counts {}
  foreach branch $branches {
    lassign $branch input sinks gate
    set clock [get_name [get_property $input clocks]]
    if {![dict exists $targets $clock]} {
      continue
    }
    set gap [expr {[dict get $targets $clock] - [branch_lead $sinks] - [mean_arrival $sinks]}]
    if {$gap > 10.0} {
      lappend early $branch
      lappend counts [expr {max(1, int(round($gap / 20.0)))}]
    }
  }
  if {![llength $early]} {
    break
  }
  # every slack is read before the first insertion, which would start a new timing update
  set enable_slacks {}
  foreach branch $early {
    lassign $branch input sinks gate
    set enable_slack 0.0
    if {$gate ne ""} {
      set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
      set enable_slack [get_property $enable slack_max]
    }
    lappend enable_slacks $enable_slack
  }
  foreach branch $early enable_slack $enable_slacks count $counts {
    lassign $branch input sinks gate
    set location [[sta::sta_to_db_inst [get_cells -of_objects $input]] getLocation]
    for {set i 0} {$i < $count} {incr i} {
      set name clock_balance_${balance_buffers}_
      set buffer [odb::dbInst_create $block $balance_master $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      if {$enable_slack > 30.0} {
        # below the gate: the gate drives the buffer, the buffer the gate's branch
        set iterm [sta::sta_to_db_pin [lindex [gate_pins $gate] 1]]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $old
        incr below_gates
      } else {
        set iterm [sta::sta_to_db_pin $input]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $net
      }
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      incr balance_buffers
    }
  }
  route_estimate
  puts "clock balance round $round: [llength $early] early branches, [tcl::mathop::+ {*}$counts] buffers"
}
puts "clock balance: $below_gates of $balance_buffers buffers under their gate"
puts "clock balance: [llength $branches] branches, $balance_buffers buffers in $round rounds"
detailed_placement
route_estimate
read_sdc constraints/rdh_func.sdc
set means [lsort -real [lmap branch [lrange $branches 0 [expr {$gated - 1}]] {mean_arrival [lindex $branch 1]}]]
puts [format "gated branches at SS after the balance: %d, mean arrival min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f ps" \
  $gated [lindex $means 0] [lindex $means [expr {$gated / 10}]] [lindex $means [expr {$gated / 2}]] \
  [lindex $means [expr {$gated * 9 / 10}]] [lindex $means end]]

# scan chains by clock leaf, ordered by the leaves' arrivals on the same global route
source scripts/scan_restitch.tcl

# timing repair at both corners
# The resizer repairs on the placement estimate, since it refuses global route parasitics
# after edits made in the database (EST-0104). The delay cells (HB*) are barred with the
# other weak cells but are freed for hold repair: every input has a minimum delay of zero
# and needs about 60 ps of hold delay at its register. Hold is repaired here although the
# estimate reads the branches' skew differently from the global route: left to the route
# stage alone, the PE inputs reached its edits without their delay cells and took a port
# buffer each (2,334), and the route stage's hold repair on global route parasitics took
# 1 h 10 min for 8,526 endpoints (runs/013). The route stage repairs the rest with its
# margin on the global route.
# Setup is repaired with the placement stage's margin of 10 ps, for the same reason.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 10
set_dont_use $::env(DONT_USE)
detailed_placement
check_placement -verbose

write_db $build/4_cts.odb

# reports, on the global route of the final clock tree
route_estimate
set reports $build/reports
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt

set report [open $reports/cts_summary.rpt w]
foreach {corner side} {slow max fast max slow min fast min} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s %s  worst %8.1f ps  total %10.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold "}] \
    [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}

# register clock arrival at each corner
dict for {clock pins} [::clock_arrival::latencies] {
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals $corner [expr {$time * 1e12}]
    }
  }
  dict for {corner times} $arrivals {
    set times [lsort -real $times]
    puts $report [format "%s %-7s arrival at %d registers: min %.1f  mean %.1f  max %.1f ps" $clock $corner \
      [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
  }
}

# clock pin slew at the typical corner
set worst 0.0
set over 0
foreach pin [get_pins -of_objects [get_cells *] -filter is_clock] {
  set slew [clock_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > 60.0} {
    incr over
  }
}
puts $report [format "clock pin slew at typical: worst %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin $over]

set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    incr buffers
  }
}
puts $report "clock tree buffers $buffers, balance buffers $balance_buffers, slew buffers $slew_buffers, macro clock buffers [llength $macro_buffers]"
close $report
