set build $::env(BUILD)
set views $build/views
file mkdir $views

read_db $build/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# timing model of one corner
# Each corner is written in a session of its own, since a session with several corners
# gives the fast model the slow clock-to-output. The driving cells of the constraints
# are left out, or their delay would be counted into every arc of the model.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach file $::env(VIEW_LIBS) { read_liberty $file }
  read_spef $build/6_final.spef

  set model_sdc $views/rdh_$corner.sdc
  set source [open constraints/rdh_func.sdc]
  set target [open $model_sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set ::clock_tree_built 1
  read_sdc $model_sdc

  write_timing_model -library_name rdh_$corner -cell_name rdh $views/rdh_$corner.lib
  exit
}

# netlist, parasitics and constraints
file copy -force $build/6_final.v $views/rdh.v
file copy -force $build/6_final.spef $views/rdh.spef
file copy -force constraints/rdh_func.sdc $views/rdh_func.sdc
file copy -force constraints/rdh_shift.sdc $views/rdh_shift.sdc

# abstract
write_abstract_lef $views/rdh_abstract.lef

# M7 obstructions
# The top routes on the reserved M7 tracks and joins the supply straps, so the abstract
# obstructs M7 everywhere except a column around each reserved track and each strap,
# kept at the layer's spacing from the wire that will sit there.
set m7 [$tech findLayer M7]
set spacing [$m7 getSpacing]
set die [$block getDieArea]
set columns {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend columns [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] [$die yMin] [$die yMax]]
  }
}
set reserved [llength $columns]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend columns [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] \
          [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }
}
set straps [expr {[llength $columns] - $reserved}]
if {$reserved == 0 || $straps == 0} {
  error "found $reserved reserved M7 tracks and $straps M7 straps"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set rects {}
set x [$die xMin]
foreach column [lsort -integer -index 0 $columns] {
  lassign $column left right bottom top
  set left [expr {max($left, [$die xMin])}]
  set right [expr {min($right, [$die xMax])}]
  if {$left < $x} {
    error "M7 columns overlap at x = [um $left] um"
  }
  if {$left > $x} {
    lappend rects [list $x [$die yMin] $left [$die yMax]]
  }
  if {$bottom > [$die yMin]} {
    lappend rects [list $left [$die yMin] $right $bottom]
  }
  if {$top < [$die yMax]} {
    lappend rects [list $left $top $right [$die yMax]]
  }
  set x $right
}
if {$x < [$die xMax]} {
  lappend rects [list $x [$die yMin] [$die xMax] [$die yMax]]
}

# The writer's own M7 obstruction covers the whole layer and is replaced.
set source [open $views/rdh_abstract.lef]
set lines [split [read $source] "\n"]
close $source
set lef [open $views/rdh.lef w]
set section ""
set layer ""
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && [string match "LAYER *" $words]} {
    set layer [lindex $words 1]
  } elseif {$section eq "obs" && $words eq "END"} {
    puts $lef "    LAYER M7 ;"
    foreach rect $rects {
      puts $lef "      RECT [join [lmap value $rect {um $value}]] ;"
    }
    set section ""
    set layer ""
  }
  if {$layer ne "M7"} {
    puts $lef $line
  }
}
close $lef
file delete $views/rdh_abstract.lef
puts "abstract: $reserved reserved M7 tracks and $straps straps left free, [llength $rects] M7 obstructions"

# pin order
# One line per signal pin, edge by edge, in order along the edge (west and east from north to
# south, south and north from west to east).
set width [$die dx]
set height [$die dy]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      set position [dict get {west 0 east 0 south 1 north 1} $edge]
      set key [expr {$position ? $x : $height - $y}]
      lappend pins [list $edge $key [$bterm getName] [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
}
set file [open $views/rdh_pin_order.txt w]
puts $file "# edge index pin layer x_um y_um"
foreach edge {west south east north} {
  set index 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge key name layer x y
    puts $file "$edge $index $name $layer $x $y"
    incr index
  }
}
close $file
