set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports

# ECO on the routed database, ahead of fill. Threshold-voltage swaps in place come first,
# for hold at FF under its margin and for setup at SS. Where a limit is still missed, and a
# reroute is asked for, constant nets are split so that each tie cell sits beside its loads,
# a buffer goes at each port that reaches more than one pin, clock leaf nets that are too
# slow at TT are split between their buffer and a twin, slew, setup and hold are repaired,
# and the nets whose pins changed are routed again (flow/electrical.tcl).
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
source flow/electrical.tcl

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

# Threshold-voltage swaps on setup paths under the target
# An LVT cell whose SLVT twin has the same footprint and pins is swapped in place: the
# routed wires stay as they are, so no reroute is needed. Only combinational cells and
# buffers on the data part of a path under the setup target at SS are swapped (the clock
# tree and the registers are left alone), and only where the cell's output keeps at least
# 10 ps of hold slack, since the faster cell takes hold slack from every path through it.
# Each round takes the endpoints under the target afresh, until the target is met or no
# cell is left to swap.
proc same_pins {from to} {
  foreach mterm [$from getMTerms] {
    set twin [$to findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set a {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend a [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set b {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend b [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $a] ne [lsort $b]} {
      return 0
    }
  }
  return [expr {[$from getWidth] == [$to getWidth] && [$from getHeight] == [$to getHeight]}]
}

proc swap_vt_on_setup_paths {max_rounds target} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    if {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 >= $target} {
      break
    }
    # the paths' pins are named first: asking for a pin's slack runs a search that frees
    # the path objects
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $target] {
      set names {}
      foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend paths $names
    }
    set candidates [dict create]
    foreach names $paths {
      # endpoint first; the data part ends at the launching register
      foreach pin_name [lrange $names 1 end] {
        # a path from an input port starts at the port, which has no instance
        if {[string first / $pin_name] < 0} {
          break
        }
        set pin [get_pins $pin_name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $name]} {
          break
        }
        if {![string match *_ASAP7_75t_L $name] || [get_property $pin direction] ne "output"} {
          continue
        }
        if {[get_property $pin slack_min] < 10.0} {
          continue
        }
        set twin [odb::dbDatabase_findMaster $db [string range $name 0 end-1]SL]
        if {$twin eq "NULL" || ![same_pins [$inst getMaster] $twin]} {
          continue
        }
        dict set candidates [$inst getName] [list [get_cells -of_objects $pin] [$twin getName]]
      }
    }
    if {[dict size $candidates] == 0} {
      note "  round $round: no cell left to swap"
      break
    }
    dict for {name swap} $candidates {
      lassign $swap cell twin
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      incr swapped
    }
    note [format "  round %d: %d cells to SLVT, setup %.1f ps SS, hold %.1f ps SS, %.1f ps FF" \
      $round [dict size $candidates] \
      [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]
  }
  return $swapped
}

# Threshold-voltage swaps at the ends of failing setup paths
# Where the data part of a failing path has no LVT cell left, its ends come next. A clock
# gate whose enable misses setup gets its SLVT twin: its setup time at SS is 34 ps against
# 41 ps (ICGx1), and its clock-to-output 2 to 3 ps shorter. The launching register gets its
# SLVT twin where its output keeps 10 ps of hold slack. The gate's registers are then clocked
# a little earlier, so each swap is kept only where setup at SS gains, the path's endpoint
# gains, and hold at SS and FF stays within its margin (or, where it was under the margin
# already, gets no worse); otherwise it is undone. In runs/008 the one failing endpoint was
# a merge-tree root's entry gate, 6.5 ps short, with every data cell on its path SLVT
# already. In runs/018 sign-off found eight such endpoints failing by up to 3.3 ps where the
# flow's worst path was elsewhere, so every endpoint under the target is taken, not only
# the failing ones; and hold at FF was under its margin before any swap there, which undid
# every swap while the margin was an absolute bound.
proc swap_vt_on_setup_ends {max_rounds hold_margin target} {
  set db [ord::get_db]
  set swapped 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    if {$setup * 1e12 >= $target} {
      break
    }
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $target] {
      set names {}
      foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend ends $names
    }
    set candidates [dict create]
    foreach names $ends {
      # the endpoint, then the launching register (the first register met going back)
      set end_pin [lindex $names 0]
      # an output port has no gate or register of its own to swap
      if {[string first / $end_pin] < 0} {
        continue
      }
      set end_inst [[sta::sta_to_db_pin [get_pins $end_pin]] getInst]
      if {[string match ICG* [[$end_inst getMaster] getName]]} {
        dict set candidates [$end_inst getName] [list $end_inst $end_pin gate $end_pin]
      }
      foreach pin_name [lrange $names 1 end] {
        # a path from an input port starts at the port, which has no instance
        if {[string first / $pin_name] < 0} {
          break
        }
        set pin [get_pins $pin_name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          if {[get_property $pin direction] eq "output" && [get_property $pin slack_min] >= 10.0} {
            dict set candidates [$inst getName] [list $inst $pin_name register $end_pin]
          }
          break
        }
      }
    }
    set changed 0
    dict for {name candidate} $candidates {
      lassign $candidate inst pin_name kind end_pin
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set master [$inst getMaster]
      if {![string match *_ASAP7_75t_L [$master getName]]} {
        continue
      }
      set twin [odb::dbDatabase_findMaster $db [string range [$master getName] 0 end-1]SL]
      if {$twin eq "NULL" || ![same_pins $master $twin]} {
        continue
      }
      set cell [get_cells -of_objects [get_pins $pin_name]]
      set before_setup [sta::worst_slack_scene [sta::find_scene slow] max]
      set before_total [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
      set before_end [get_property [get_pins $end_pin] slack_max]
      set before_hold_ss [sta::worst_slack_scene [sta::find_scene slow] min]
      set before_hold_ff [sta::worst_slack_scene [sta::find_scene fast] min]
      replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
      set after_setup [sta::worst_slack_scene [sta::find_scene slow] max]
      set after_total [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
      set after_end [get_property [get_pins $end_pin] slack_max]
      set hold_ss [sta::worst_slack_scene [sta::find_scene slow] min]
      set hold_ff [sta::worst_slack_scene [sta::find_scene fast] min]
      if {$after_total < $before_total || $after_setup < $before_setup || $after_end <= $before_end
          || $hold_ss < min(0.0, $before_hold_ss)
          || $hold_ff * 1e12 < min($hold_margin, $before_hold_ff * 1e12)} {
        replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
        note [format "  %s %s: undone (setup %.1f ps, hold %.1f ps SS, %.1f ps FF)" $kind $name \
          [expr {$after_setup * 1e12}] [expr {$hold_ss * 1e12}] [expr {$hold_ff * 1e12}]]
        continue
      }
      note [format "  %s %s to SLVT: setup %.1f ps SS, hold %.1f ps SS, %.1f ps FF" $kind $name \
        [expr {$after_setup * 1e12}] [expr {$hold_ss * 1e12}] [expr {$hold_ff * 1e12}]]
      incr swapped
      incr changed
    }
    if {$changed == 0} {
      note "  round $round: no end left to swap"
      break
    }
  }
  return $swapped
}

# Leakage recovery
# Leakage counts in every load window alike, so it weighs most at low load: the SLVT cells
# leaked 0.22 to 0.25 mW at TT in the closure build (runs/008), against 0.15 to 0.17 mW for
# the LVT cells, seven times as many. An SLVT combinational cell or buffer goes to its LVT
# twin in place where its output keeps at least 25 ps of setup slack; cells on the clock
# network, registers and clock gates stay. The slower cells can add up along one path, so
# every endpoint that falls under 10 ps of setup slack at SS, or under its slack before,
# gets its path's recovered cells back, round by round, until none is left under it.
# The slower cells only add hold slack.
proc recover_leakage {keep floor max_rounds} {
  set db [ord::get_db]
  set before [sta::worst_slack_scene [sta::find_scene slow] max]
  set floor_s [expr {min($floor * 1e-12, $before)}]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $name]} {
      continue
    }
    set on_clock 0
    set output {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        set on_clock 1
      }
      if {[get_property $pin direction] eq "output"} {
        lappend output $pin
      }
    }
    if {$on_clock || [llength $output] != 1} {
      continue
    }
    set slack [get_property [lindex $output 0] slack_max]
    if {$slack eq "" || $slack == "INF" || $slack < $keep} {
      continue
    }
    set twin [odb::dbDatabase_findMaster $db "[string range $name 0 end-2]L"]
    if {$twin eq "NULL" || ![same_pins [$inst getMaster] $twin]} {
      continue
    }
    lappend candidates [list [$inst getName] $name [$twin getName]]
  }
  set recovered [dict create]
  foreach candidate $candidates {
    lassign $candidate inst_name fast slow
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$slow] 0]
    dict set recovered $inst_name $fast
  }
  note [format "  SLVT cells with %.0f ps of setup slack or more, to LVT: %d; setup %.1f ps SS" \
    $keep [dict size $recovered] [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
  set restored 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max [expr {$floor_s * 1e12}]] {
      set names {}
      foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend paths $names
    }
    set back [dict create]
    foreach names $paths {
      foreach pin_name $names {
        # ports have no instance
        if {[string first / $pin_name] < 0} {
          continue
        }
        set inst_name [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getName]
        if {[dict exists $recovered $inst_name]} {
          dict set back $inst_name [dict get $recovered $inst_name]
        }
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    dict for {inst_name fast} $back {
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$fast] 0]
      dict unset recovered $inst_name
      incr restored
    }
    note [format "  round %d: %d cells back to SLVT on %d paths under %.1f ps; setup %.1f ps SS" \
      $round [dict size $back] [llength $paths] [expr {$floor_s * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
  }
  set after [sta::worst_slack_scene [sta::find_scene slow] max]
  if {$after < $floor_s} {
    # not converged: every recovered cell goes back, and the database is as before
    dict for {inst_name fast} $recovered {
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$fast] 0]
    }
    note [format "  setup still %.1f ps after %d rounds: all %d recovered cells back to SLVT; setup %.1f ps SS" \
      [expr {$after * 1e12}] $max_rounds [dict size $recovered] \
      [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    return 0
  }
  note [format "  cells kept at LVT: %d, back to SLVT: %d" [dict size $recovered] $restored]
  return [dict size $recovered]
}

# Threshold-voltage swaps on short hold paths
# The top times the block flat, where hold inside a block reads 4 to 6 ps worse than alone,
# so 6 ps are kept at FF. An SLVT cell on the data part of a path below that goes to its LVT
# twin in place, where its output keeps 20 ps of setup slack at SS.
proc swap_vt_on_hold_paths {max_rounds margin} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    if {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12 >= $margin} {
      break
    }
    # -slack_max takes the timer's user unit, the picosecond
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set names {}
      foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend paths $names
    }
    set candidates [dict create]
    foreach names $paths {
      foreach pin_name [lrange $names 1 end] {
        # a path from an input port starts at the port, which has no instance
        if {[string first / $pin_name] < 0} {
          break
        }
        set pin [get_pins $pin_name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $name]} {
          break
        }
        if {![string match *_ASAP7_75t_SL $name] || [get_property $pin direction] ne "output"} {
          continue
        }
        if {[get_property $pin slack_max] < 20.0} {
          continue
        }
        set twin [odb::dbDatabase_findMaster $db [string range $name 0 end-2]L]
        if {$twin eq "NULL" || ![same_pins [$inst getMaster] $twin]} {
          continue
        }
        dict set candidates [$inst getName] [list [get_cells -of_objects $pin] [$twin getName]]
      }
    }
    note [format "  round %d: %d paths under %.1f ps at FF" $round [llength $paths] $margin]
    foreach names $paths {
      note "    path [lindex $names end] -> [lindex $names 0]"
    }
    if {[dict size $candidates] == 0} {
      note "  round $round: no cell left to swap"
      break
    }
    dict for {name swap} $candidates {
      lassign $swap cell twin
      note "    swap $name [get_property $cell ref_name] -> $twin"
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      incr swapped
    }
    note [format "  round %d: %d cells to LVT, setup %.1f ps SS, hold %.1f ps SS, %.1f ps FF" \
      $round [dict size $candidates] \
      [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]
  }
  return $swapped
}

# Threshold-voltage swaps on slow clock leaves
# A clock pin over 55 ps at TT gets its driver's SLVT twin in place, where the twin has the
# same size and pins. Leaf nets route as signals on M2 and M3, and the stronger drive keeps
# the pin under the kit's 60 ps limit without new wires.
proc swap_vt_on_slow_clock_leaves {threshold} {
  set db [ord::get_db]
  set drivers [dict create]
  foreach pin [get_pins -of_objects [get_cells *] -filter is_clock] {
    if {[clock_slew $pin] <= $threshold} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    dict set drivers [$inst getName] [list $inst "[$inst getName]/[[$driver getMTerm] getName]"]
  }
  set swapped 0
  dict for {name driver} $drivers {
    lassign $driver inst pin_name
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_L [$master getName]]} {
      continue
    }
    set twin [odb::dbDatabase_findMaster $db [string range [$master getName] 0 end-1]SL]
    if {$twin eq "NULL" || ![same_pins $master $twin]} {
      continue
    }
    replace_cell [get_cells -of_objects [get_pins $pin_name]] [lindex [get_lib_cells */[$twin getName]] 0]
    incr swapped
  }
  note [format "  drivers of clock pins over %.0f ps at TT: %d, swapped to SLVT: %d" $threshold \
    [dict size $drivers] $swapped]
  return $swapped
}

set hold_margin 6.0
# Setup target at SS on the route stage's parasitics. Sign-off extracts afresh, and in the
# release 1.3 build it read 3.3 ps of setup miss where this timer read 1.5 ps, on other
# endpoints (runs/018), so the swaps aim above zero.
set setup_target 5.0
report_slack "before"
report_electrical "before" 55.0
note "clock pins over 55 ps at TT: threshold-voltage swaps on their drivers"
swap_vt_on_slow_clock_leaves 55.0
report_electrical "after the clock driver swaps" 55.0
if {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12 < $hold_margin} {
  note "hold at FF under $hold_margin ps: threshold-voltage swaps on the short paths"
  note "cells swapped to LVT in place: [swap_vt_on_hold_paths 5 $hold_margin]"
  report_slack "after the hold swaps, on the route stage's parasitics"
}
if {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 < $setup_target} {
  note "setup under $setup_target ps at SS: threshold-voltage swaps on the paths under it"
  note "cells swapped to SLVT in place: [swap_vt_on_setup_paths 5 $setup_target]"
  report_slack "after the swaps, on the route stage's parasitics"
}
if {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 < $setup_target} {
  note "setup still under $setup_target ps at SS: threshold-voltage swaps at the paths' gates and registers"
  note "gates and registers swapped to SLVT in place: [swap_vt_on_setup_ends 5 $hold_margin $setup_target]"
  report_slack "after the swaps at the ends, on the route stage's parasitics"
}
note "leakage recovery: SLVT cells with setup slack to spare go to LVT in place"
recover_leakage 25.0 10.0 20
report_slack "after the leakage recovery, on the route stage's parasitics"
lassign [report_electrical "before" 55.0] slew_violations capacitance_violations clock_over
set tie_nets [split_tie_nets 0]
set port_nets [buffer_ports_beside 0]
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
set hold [tcl::mathfunc::min [sta::worst_slack_scene [sta::find_scene slow] min] \
  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] - $hold_margin * 1e-12}]]

# The route stage makes these edits ahead of detailed routing, so that a clean build routes
# once. The ECO runs only where the routed database still misses a limit; otherwise the
# database passes unchanged, without a reroute.
if {$slew_violations == 0 && $capacitance_violations == 0 && $clock_over == 0 && $tie_nets == 0
    && $port_nets == 0 && $setup >= 0.0 && $hold >= 0.0} {
  note "no limit missed: the routed database is written without a reroute"
  close $summary
  write_db $build/5_eco.odb
  exit
}
# The reroute walks the whole die and costs as much as the first detailed route (about
# 2 h and 41 GB, runs/005), so it runs only when asked for with ECO_REROUTE=1. Otherwise the
# misses above are reported and the routed database passes on unchanged, for sign-off to
# judge and list.
if {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) ne "1"} {
  note "limits missed; the reroute is not asked for (ECO_REROUTE=1): the routed database is written without a reroute"
  close $summary
  write_db $build/5_eco.odb
  exit
}
note "limits missed: the ECO edits and reroutes"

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
# scan chain 1 drove its chain's output port and logic with a slew of 334 ps at SS. A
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

split_tie_nets 1
buffer_ports_beside 1
split_clock_leaves 55.0 1

# slew and timing repair
report_electrical "after the edits, new nets without parasitics"
repair_design -slew_margin 10
report_electrical "after slew repair"

repair_timing -setup -setup_margin 2 -repair_tns 100 -max_passes 10
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]
repair_timing -hold -hold_margin [expr {$hold_margin + 3.0}]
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
    note "no pin $name in this database"
    continue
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
