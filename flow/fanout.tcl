set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sinks, buffers and depth of the buffer tree below a net. An inverter ends the tree, so
# every sink keeps the polarity of the net.
proc buffer_tree {net} {
  set sinks {}
  set buffers {}
  set nets {}
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"
            && [llength [[$output getNet] getBTerms]] == 0} {
          lappend buffers $inst
          lappend next [$output getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  return [list $sinks $buffers $depth $nets]
}

# high-fanout control nets
# A net is rebuilt when more than 1000 pins lie below it through buffers. Clock nets belong to
# the clock tree, and constant nets are split at their tie cells in the route stage.
set trees {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lassign [buffer_tree $net] sinks buffers depth
  if {[llength $sinks] > 1000} {
    lappend trees $net
    puts [format "fanout tree %s: %d sinks, %d buffers, depth %d before" [$net getName] [llength $sinks] [llength $buffers] $depth]
  }
}

# cluster size
# BUFx12 reaches 80 ps at SS with about 70 fF of load, well inside the 320 ps limit, so that the
# scan enable settles early in the shift cycle. Each sink pin is taken as 1.1 fF (SE and the
# buffer input are 1.05 and 1.16 fF) and each micron of wire as 0.17 fF, as in setRC.tcl.
set tree_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set load_limit 70.0
set fanout_limit 32
set pin_load 1.1
set wire_load 0.17

# Splits a list of {x y iterm} at the median of its longer side until each part fits one
# buffer. The wire is estimated from the bounding box and the pin count.
proc split_sinks {points} {
  global load_limit fanout_limit pin_load wire_load
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set wire [expr {($width + $height) / 2.0 + 0.75 * sqrt($count * $width * $height)}]
  set load [expr {$count * $pin_load + $wire * $wire_load}]
  if {$count <= 1 || ($count <= $fanout_limit && $load <= $load_limit)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {$count / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

# tree build
# The old buffers go first, and every sink is clustered again from its location. Each level
# puts one buffer at the centroid of each cluster, until a single buffer is left for the root.
set built {}
foreach root $trees {
  lassign [buffer_tree $root] sinks buffers
  set name tree_[string trim [regsub -all {[^A-Za-z0-9]+} [$root getName] _] _]
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set level 0
  set added 0
  while {1} {
    incr level
    set clusters [split_sinks $points]
    set points {}
    set index 0
    foreach cluster $clusters {
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
      set buffer [odb::dbInst_create $block $tree_buffer ${name}_${level}_$index]
      set net [odb::dbNet_create $block ${name}_${level}_$index]
      $buffer setLocation [expr {int($x * $dbu - [$tree_buffer getWidth] / 2)}] \
        [expr {int($y * $dbu - [$tree_buffer getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach point $cluster {
        [lindex $point 2] connect $net
      }
      lappend points [list $x $y [$buffer findITerm A]]
      incr index
      incr added
    }
    if {[llength $points] == 1} {
      break
    }
  }
  [lindex $points 0 2] connect $root
  lappend built [$root getName]
  puts [format "fanout tree %s: %d buffers in %d levels" [$root getName] $added $level]
}
if {"scan_en" ni $built} {
  error "scan_en has no more than 1000 sinks, so it got no tree"
}
