# Scan chains by location, after global placement. Fifteen chains hold the clk flops and the
# sixteenth holds every cfg_clk flop, so no chain crosses between the clocks. The clk flops are cut
# into 30 vertical strips of equal count; chain i runs down strip 2i and up strip 2i+1, so it starts
# and ends near the north edge where its scan pins are. SDFH has only QN, so every chain inverts.

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc strips {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[flop_centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set result {}
  set total [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set order [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
    lappend result [lmap entry [lsort -integer $order -index 2 [lrange $placed $first $last]] {lindex $entry 0}]
  }
  return $result
}

# A synchronizer's first stage must not end a chain: its output would then reach scan_out and
# appear as a second, unsynchronized path out of the crossing. Such a flop moves to the chain's start.
proc first_stage {inst} {
  return [regexp {(^|[./])stage1(\\?\[|\$|$)} [$inst getName]]
}

proc bterm_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low through a tie cell and a buffer. Both go once the port is freed.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          $input disconnect
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch {block chain flops} {
  set previous [bterm_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  free_output $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
}

# clock domains as the timer sees them, through the clock gates
set domain [dict create]
foreach clock {clk cfg_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domain $clock $inst
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength [dict get $domain clk]] + [llength [dict get $domain cfg_clk]] != $scan_flops} {
  error "of $scan_flops scan flops, [llength [dict get $domain clk]] are on clk and [llength [dict get $domain cfg_clk]] on cfg_clk"
}

set chains {}
set core_strips [strips [dict get $domain clk] 30]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chains [concat [lindex $core_strips [expr {2 * $chain}]] [lindex $core_strips [expr {2 * $chain + 1}]]]
}
lappend chains [concat {*}[strips [dict get $domain cfg_clk] 2]]

set lengths {}
set list_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set moves 0
  while {[first_stage [lindex $flops end]] && $moves < [llength $flops]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    incr moves
  }
  if {[first_stage [lindex $flops end]]} {
    error "chain $chain holds only synchronizer first stages"
  }
  stitch $block $chain $flops
  set clock [expr {$chain < 15 ? "clk" : "cfg_clk"}]
  puts $list_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach inst $flops {
    puts $list_file [$inst getName]
  }
  if {$chain < 15} {
    lappend lengths [llength $flops]
  }
}
close $list_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains on clk: $shortest to $longest flops, cfg_clk chain: [llength [lindex $chains 15]] flops"
if {$longest > 1.1 * $shortest} {
  error "clk chains are not balanced within 10%: $shortest to $longest"
}
