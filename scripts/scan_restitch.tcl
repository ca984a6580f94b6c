# Scan chains again once the clock tree is built. A link between two flops on different clock
# leaves sees the skew between the leaves, and three in four of them needed a hold buffer in
# functional mode, where scan_en is left free. Each chain keeps its flops, its ends and its course
# through the die, but takes the flops of one leaf in a run, in their old order. The leaves follow
# the mean place of their flops in the old chain, and within each run of six leaves along that
# course the later clocked leaf goes first, so that most links between leaves launch late and
# capture early, which needs no hold delay.
set leaf_run 6

proc restitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc restitch_first_stage {inst} {
  return [regexp {(^|[./])stage1(\\?\[|\$|$)} [$inst getName]]
}

proc restitch_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The synchronizers' flops are clocked ahead of the others (flow/cts.tcl), so neither end
# of a chain, which is a port path in both modes, may be one of them. A run of them at an
# end moves behind the next leaf's run.
proc restitch_unbalanced {inst} {
  return [regexp $::synchronizer_pattern "[string map {\\ {}} [$inst getName]]/CLK"]
}

proc restitch_inner_ends {flops} {
  set first 0
  while {$first < [llength $flops] && [restitch_unbalanced [lindex $flops $first]]} {
    incr first
  }
  if {$first == 0} {
    return $flops
  }
  if {$first == [llength $flops]} {
    error "a chain holds only synchronizer flops"
  }
  set leaf [restitch_leaf [lindex $flops $first]]
  set last $first
  while {$last + 1 < [llength $flops] && [restitch_leaf [lindex $flops [expr {$last + 1}]]] eq $leaf} {
    incr last
  }
  return [concat [lrange $flops $first $last] [lrange $flops 0 [expr {$first - 1}]] [lrange $flops [expr {$last + 1}] end]]
}

# buffers left without a load once their scan link is taken away
proc restitch_drop_dangling {block net} {
  set dropped 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1
         && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] && ![string match HB* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $next
  }
  return $dropped
}

set chain_file [open $build/scan_chains.txt]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock head tail count]} {
    lappend chains [list $index $clock $head $tail {}]
  } elseif {[llength $chains] && $line ne ""} {
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      error "chain list names $line, which is not in the design"
    }
    lset chains end 4 [concat [lindex $chains end 4] [list $inst]]
  }
}
close $chain_file
if {[llength $chains] != 16} {
  error "chain list holds [llength $chains] chains, not 16"
}

# mean clock arrival of each leaf at SS
set leaf_sum [dict create]
set leaf_count [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 4] {
    set leaf [restitch_leaf $inst]
    dict incr leaf_count $leaf
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    dict set leaf_sum $leaf [expr {[dict exists $leaf_sum $leaf] ? [dict get $leaf_sum $leaf] + $arrival : $arrival}]
  }
}
set leaf_arrival [dict create]
dict for {leaf count} $leaf_count {
  dict set leaf_arrival $leaf [expr {[dict get $leaf_sum $leaf] / $count}]
}

set old_links 0
set new_links 0
set dropped 0
set list_file [open $build/scan_chains_cts.txt w]
foreach chain $chains {
  lassign $chain index clock head tail flops

  # leaves in the order of their mean place
  set places [dict create]
  set position 0
  foreach inst $flops {
    dict lappend places [restitch_leaf $inst] $position
    incr position
  }
  set leaves {}
  dict for {leaf positions} $places {
    lappend leaves [list $leaf [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}]]
  }
  set course [lmap entry [lsort -real -index 1 $leaves] {lindex $entry 0}]
  set rank [dict create]
  set order 0
  for {set first 0} {$first < [llength $course]} {incr first $leaf_run} {
    set group {}
    foreach leaf [lrange $course $first [expr {$first + $leaf_run - 1}]] {
      lappend group [list $leaf [dict get $leaf_arrival $leaf]]
    }
    foreach entry [lsort -real -decreasing -index 1 $group] {
      dict set rank [lindex $entry 0] $order
      incr order
    }
  }
  set keyed {}
  set position 0
  foreach inst $flops {
    lappend keyed [list [dict get $rank [restitch_leaf $inst]] $position $inst]
    incr position
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set ordered [restitch_inner_ends $ordered]
  set ordered [lreverse [restitch_inner_ends [lreverse $ordered]]]
  set moves 0
  while {[restitch_first_stage [lindex $ordered end]] && $moves < [llength $ordered]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    incr moves
  }
  if {[restitch_first_stage [lindex $ordered end]] || [restitch_unbalanced [lindex $ordered 0]]} {
    error "chain $index cannot end on a flop other than a synchronizer's"
  }

  # links between leaves, before and after
  set previous ""
  foreach inst $flops {
    if {$previous ne "" && [restitch_leaf $inst] ne [restitch_leaf $previous]} {
      incr old_links
    }
    set previous $inst
  }
  set previous ""
  foreach inst $ordered {
    if {$previous ne "" && [restitch_leaf $inst] ne [restitch_leaf $previous]} {
      incr new_links
    }
    set previous $inst
  }

  # stitch
  set stale {}
  foreach inst $ordered {
    set iterm [$inst findITerm SI]
    lappend stale [$iterm getNet]
    $iterm disconnect
  }
  set tail_bterm [$block findBTerm $tail]
  lappend stale [$tail_bterm getNet]
  $tail_bterm disconnect

  set previous [[$block findBTerm $head] getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [restitch_output_net $block $inst]
  }
  $tail_bterm connect $previous
  foreach net [lsort -unique $stale] {
    if {$net ne "NULL"} {
      incr dropped [restitch_drop_dangling $block $net]
    }
  }

  puts $list_file "chain $index $clock $head $tail [llength $ordered]"
  foreach inst $ordered {
    puts $list_file [$inst getName]
  }
}
close $list_file
puts "scan chains stitched again by clock leaf: links between leaves $old_links -> $new_links, $dropped buffers dropped"
