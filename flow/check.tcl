source flow/load.tcl

read_db $build/global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(MODE)
set failures {}

# constraints: a name that matches nothing is only a warning in the timer, so it fails here
utl::teeStringBegin
read_sdc constraints/rdh_$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend failures "constraints: $line"
  }
}

# unconstrained endpoints, inputs and registers
# An endpoint or input that the timer lists is accepted only when a path bounded by an
# exception (the asynchronous resets) reaches it, so it is still timed.
source $platform/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "unconstrained endpoints"} {
    if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]] == 0} {
      lappend failures "unconstrained endpoint $name"
    }
  } elseif {[string match "input port* missing set_input_delay" $section]} {
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] == 0} {
      lappend failures "input $name has no input delay and no bounded path"
    }
  } else {
    lappend failures "$section: $name"
  }
}

# macros: placed, fixed, inside the core, on the placement grid, apart
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 16} {
  lappend failures "found [expr {[llength $boxes] / 2}] macros, not 8"
}

# supplies: every supply pin on its net, and each grid connected
# Cells are not legal yet, so the grid check covers the fixed instances (macros and taps) only.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] checks failed in mode $mode"
}
puts "checks passed in mode $mode"
