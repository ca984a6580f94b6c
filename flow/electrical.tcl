# Electrical edits shared by the route stage (ahead of detailed routing) and the ECO stage
# (on the routed database): constant nets split so that each tie cell sits beside its
# reader, a buffer at each port that reaches more than one pin, and clock leaf nets that are
# too slow at TT split between their buffer and a twin. The caller defines the corners
# (with one named typical), reads the constraints, and sets ::summary to an open report.

proc note {text} {
  puts $::summary $text
  flush $::summary
  puts "electrical: $text"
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

# Worst slew at a clock pin at TT in ps.
proc clock_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set typical [list [sta::find_scene typical]]
  return [tcl::mathfunc::max [$vertex slew_scenes_string rise $typical max 0 1] \
    [$vertex slew_scenes_string fall $typical max 0 1]]
}

# The clock pins that the slew limit covers: registers, clock gates and macros. The gates
# sit on leaf nets beside registers, and one gate's clock pin read 70.1 ps extracted where
# the registers' list alone had left it out (runs/008).
proc clock_input_pins {} {
  return [get_pins -of_objects [get_cells *] -filter is_clock]
}

# Slew and capacitance violations, and the clock pins over the limit (60 ps at TT) and over
# the given threshold.
proc report_electrical {title {threshold 60.0}} {
  set worst 0.0
  set over 0
  set over_threshold 0
  foreach pin [clock_input_pins] {
    set slew [clock_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $threshold} {
      incr over_threshold
    }
  }
  note [format "%s: %d slew, %d capacitance violations; clock pins at TT: %d over 60 ps, %d over %.0f ps, worst %.1f ps" \
    $title [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $over \
    $over_threshold $threshold $worst]
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $over]
}

# Constant nets
# Hierarchical synthesis leaves one tie cell for a constant that crosses into many modules;
# its net ran across the die with 182 loads and a slew of 2 ns. Each cell that reads such a
# constant gets a tie cell of its own beside it. Ties that feed only a macro's pins stay.
# Returns the number of tie nets with more than four readers; only counts with apply 0.
proc split_tie_nets {apply} {
  set block [ord::get_db_block]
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
    if {!$apply} {
      continue
    }
    dict for {name iterms} $loads {
      set load [$block findInst $name]
      set tie [odb::dbInst_create $block $tie_master eco_tie_${tie_cells}_]
      set tie_net [odb::dbNet_create $block eco_tie_${tie_cells}_net]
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
  if {$apply} {
    note "constant nets: $tie_nets split, $tie_cells tie cells added"
  } else {
    note "constant nets with more than four readers: $tie_nets"
  }
  return $tie_nets
}

# Port buffers
# Every port that reaches more than one pin, or one pin of a cell other than a buffer, a
# delay cell or an inverter (a register's pin, in practice), gets
# a buffer beside it, so that the port sees one known load (inputs) or one known driver
# (outputs). The two reset inputs first went without: each reaches only its synchronizer's
# first stage, and sign-off counts that as logic (runs/006). The clock ports drive the root
# buffers of their trees already. Returns the number of such ports.
proc buffer_ports_beside {apply} {
  set block [ord::get_db_block]
  set port_buffers 0
  set buffer_master [master BUFx2_ASAP7_75t_L]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
      continue
    }
    if {[$bterm getName] in {clk cfg_clk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || ([llength $iterms] == 1
        && [regexp {^(BUF|HB|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
      continue
    }
    incr port_buffers
    if {!$apply} {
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
      # the logic moves to a new net that drives the buffer, and the port keeps its net
      # (and so its name in the netlist), driven by the buffer's output
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $port_net
      }
      $input connect $port_net
      $output connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "port [$bterm getName] has no placed pin"
    }
    place_at $buffer $x $y
  }
  if {$apply} {
    note "port buffers: $port_buffers added"
  } else {
    note "ports that reach more than one pin or a cell other than a buffer: $port_buffers"
  }
  return $port_buffers
}

# Clock leaf nets
# A few leaf nets of the result queues reach registers up to 80 um from their buffer and
# exceeded the clock slew limit of 60 ps at TT by up to 5 ps. The farther half of such a
# net's registers moves to a twin of the leaf buffer, fed from the same net and placed among
# them, so that their latency stays that of one buffer stage.
#
# A trunk net (one that drives other clock buffers) also carries a few clock pins: the
# synchronizers' flip-flops, which stay on the trunk, and the tree gates moved up it. A twin
# of a trunk buffer moves whole subtrees, and the buffer moves with its remaining sinks: in
# the trial of the balance on global route (runs/013) the splits of trunk nets shifted
# whole branches by -29 to +25 ps after the clock-tree stage had balanced them within
# 19 ps (10% to 90%). A buffer of its own beside each slow pin delays that pin alone, but
# three of them were the merge trees' gates, and their trees came 23 ps late. So a trunk
# net's driver steps up a size first, and only a BUFx12's slow pins get a buffer each.
# Returns the number of clock nets with a pin over the threshold.
set ::clock_twin_index 0
set ::clock_pin_buffer_index 0
set ::clock_trunk_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
proc split_clock_leaves {threshold apply} {
  set block [ord::get_db_block]
  set leaf_nets [dict create]
  set slow_pins [dict create]
  foreach pin [clock_input_pins] {
    if {[clock_slew $pin] > $threshold} {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      dict set leaf_nets [$net getName] $net
      dict lappend slow_pins [$net getName] $iterm
    }
  }
  set twins 0
  set pin_buffers 0
  set trunk_steps 0
  if {$apply} {
    dict for {name net} $leaf_nets {
      set trunk 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set trunk 1
        }
      }
      if {$trunk} {
        # a trunk buffer under BUFx12 steps up a size, which speeds its whole subtree by a
        # few ps; the pins of a BUFx12's net get a buffer each
        set driver_inst [[$net getFirstOutput] getInst]
        set size [lsearch $::clock_trunk_sizes [[$driver_inst getMaster] getName]]
        if {$size >= 0 && $size < [llength $::clock_trunk_sizes] - 1} {
          $driver_inst swapMaster [master [lindex $::clock_trunk_sizes [expr {$size + 1}]]]
          incr trunk_steps
          continue
        }
        foreach iterm [dict get $slow_pins $name] {
          set buffer_name eco_clock_pin_[incr ::clock_pin_buffer_index]_
          set buffer [odb::dbInst_create $block [master BUFx4f_ASAP7_75t_L] $buffer_name]
          set pin_net [odb::dbNet_create $block ${buffer_name}net]
          $pin_net setSigType CLOCK
          $iterm disconnect
          $iterm connect $pin_net
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $pin_net
          lassign [$iterm getAvgXY] found x y
          place_at $buffer $x $y
          incr pin_buffers
        }
        continue
      }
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
      set name_index [incr ::clock_twin_index]
      set twin [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_twin_${name_index}_]
      set twin_net [odb::dbNet_create $block eco_clock_twin_${name_index}_net]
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
      # The buffer moves to its remaining sinks: where a cluster lies away from its buffer,
      # the near half is as far as the far half (bank 1's result queue leaf, 16 pins 15 to
      # 22 um from its buffer, 75.0 ps extracted in runs/008). Its input is a trunk net,
      # routed on the clock layers.
      set near [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
      if {[llength $near]} {
        set sx 0.0
        set sy 0.0
        foreach sink $near {
          lassign $sink distance iterm x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        place_at $driver_inst [expr {$sx / [llength $near]}] [expr {$sy / [llength $near]}]
      }
      incr twins
    }
  }
  note [format "clock nets with a pin over %.0f ps at TT: %d; %d leaf nets split with a twin buffer, %d trunk buffers stepped up a size, %d pins of trunk nets given a buffer" \
    $threshold [dict size $leaf_nets] $twins $trunk_steps $pin_buffers]
  return [dict size $leaf_nets]
}
