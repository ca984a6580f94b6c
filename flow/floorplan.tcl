source flow/load.tcl

read_verilog $::env(NETLIST)
link_design rdh

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, for the utilization of the frozen core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.46
set site_width 0.054
set row_height 0.270
# The outline was fixed at RTL freeze (commit e51ddf5): the synthesized area then, at 46%,
# gave a core of 187.974 x 187.920 um (3,481 sites by 696 rows) and a die of 192.294 x
# 192.240 um, which the locked limits hold. Changes after freeze live within it; sizing the
# core afresh from the area let the merge-tree gates grow the release 1.0 die to 37,070 um2
# (runs/009). The utilization that the frozen core gives is reported, and a netlist that
# takes it outside 44 to 48% stops here.
set core_width [expr {3481 * $site_width}]
set core_height [expr {696 * $row_height}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: frozen core %.3f x %.3f um, utilization %.1f%% (the area alone asks for %.1f um a side at %.0f%%)" \
  $core_width $core_height [expr {$start_utilization * 100.0}] \
  [expr {sqrt(($cell_area + $macro_area) / $utilization)}] [expr {$utilization * 100.0}]]
if {$start_utilization < 0.44 || $start_utilization > 0.48} {
  error [format "utilization %.1f%% in the frozen core is outside 44 to 48%%" [expr {$start_utilization * 100.0}]]
}

# The margin is eight rows (40 sites), which keeps the core origin on the M4 and M5 pin tracks.
set margin 2.160
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins
# Pins sit on every second track of their layer. A port's bits stay together and keep the order
# valid, ready, tag, count, data, from north to south on the west edge and from west to east on the south edge.
set m4_offset 0.012
set m5_offset 0.012
set track 0.048

proc place_pin_row {names layer side first step} {
  global die_width die_height
  set position $first
  foreach name $names {
    if {$side eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0.096 $position] -pin_size {0.192 0.024} -force_to_die_boundary
    } elseif {$side eq "east"} {
      place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.096}] $position] -pin_size {0.192 0.024} -force_to_die_boundary
    } elseif {$side eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc port_pins {port} {
  set names [list "pe_valid\[$port\]" "pe_ready\[$port\]"]
  for {set bit 0} {$bit < 9} {incr bit} { lappend names "pe_tag\[[expr {9 * $port + $bit}]\]" }
  for {set bit 0} {$bit < 5} {incr bit} { lappend names "pe_count\[[expr {5 * $port + $bit}]\]" }
  for {set bit 0} {$bit < 128} {incr bit} { lappend names "pe_data\[[expr {128 * $port + $bit}]\]" }
  return $names
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set pins_per_port [llength [port_pins 0]]
set segment [expr {$core_height / 8.0}]
set pin_step [expr {2 * $track}]
if {$pins_per_port * $pin_step > $segment} {
  error "a PE port needs [expr {$pins_per_port * $pin_step}] um of edge, and an eighth of the core is $segment um"
}
for {set port 0} {$port < 8} {incr port} {
  set centre [expr {$core_top - ($port + 0.5) * $segment}]
  set first [on_track [expr {$centre + ($pins_per_port - 1) * $pin_step / 2.0}] $m4_offset $track]
  place_pin_row [port_pins $port] M4 west $first [expr {-$pin_step}]
}
set segment [expr {$core_width / 8.0}]
for {set port 8} {$port < 16} {incr port} {
  set centre [expr {$core_left + ($port - 8 + 0.5) * $segment}]
  set first [on_track [expr {$centre - ($pins_per_port - 1) * $pin_step / 2.0}] $m5_offset $track]
  place_pin_row [port_pins $port] M5 south $first $pin_step
}

# result port, spread over the middle half of the east edge beside the banks
set names [list res_valid res_ready]
for {set bit 0} {$bit < 9} {incr bit} { lappend names "res_tag\[$bit\]" }
for {set bit 0} {$bit < 128} {incr bit} { lappend names "res_data\[$bit\]" }
set step [expr {max(1, int($core_height / 2.0 / [llength $names] / $track)) * $track}]
set first [on_track [expr {$core_bottom + $core_height / 2.0 + ([llength $names] - 1) * $step / 2.0}] $m4_offset $track]
place_pin_row $names M4 east $first [expr {-$step}]

# north edge: register port west of the centre, clock and reset at the centre, scan east of it
set names [list cfg_clk cfg_rst_n cfg_req cfg_write]
for {set bit 0} {$bit < 6} {incr bit} { lappend names "cfg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend names "cfg_wdata\[$bit\]" }
lappend names cfg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend names "cfg_rdata\[$bit\]" }
set step [expr {4 * $track}]
set centre [expr {$core_left + $core_width / 2.0}]
set first [on_track [expr {$centre - 2.0 - [llength $names] * $step}] $m5_offset $track]
place_pin_row $names M5 north $first $step
place_pin_row {rst_n clk} M5 north [on_track [expr {$centre - $step}] $m5_offset $track] [expr {2 * $step}]
set names [list scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $names M5 north [on_track [expr {$centre + 2.0 + $step}] $m5_offset $track] $step

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] was not placed"
  }
}

# macros
# Four banks form a column in the east third, bank 0 at the north. The two macros of a bank face each
# other across the channel that holds the bank logic: the west one is mirrored so its pins (M4, on the
# left edge of the master) face east. Macro y is kept on a multiple of 2.16 um from the core origin so
# that the macro pins sit on M4 tracks.
if {[llength $macros] != 8} {
  error "expected 8 register file macros, found [llength $macros]"
}
set banks [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {bank[^0-9/]*([0-9]+)} $name -> bank]} {
    error "macro $name has no bank index in its name"
  }
  dict lappend banks $bank $name
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set channel [expr {round(0.10 * $core_width / $site_width) * $site_width}]
set east_room [expr {round(0.08 * $core_width / $site_width) * $site_width}]
set bank_pitch [expr {floor($core_height / 4.0 / 2.16) * 2.16}]
set bank_gap [expr {$bank_pitch - $macro_height}]
if {$bank_gap < 2.0} {
  error "the core is $core_height um high, too low for four banks of $macro_height um"
}
set column_bottom [expr {$core_bottom + round(($core_height - 4 * $bank_pitch + $bank_gap) / 2.0 / 2.16) * 2.16}]
set east_left [on_track [expr {$core_right - $east_room - $macro_width}] $core_left $site_width]
set west_left [on_track [expr {$east_left - $channel - $macro_width}] $core_left $site_width]
set halo 1.08
foreach bank [lsort -integer [dict keys $banks]] {
  set names [lsort -dictionary [dict get $banks $bank]]
  if {[llength $names] != 2 || $bank > 3} {
    error "bank $bank has the macros $names"
  }
  set bottom [expr {$column_bottom + (3 - $bank) * $bank_pitch}]
  place_macro -macro_name [lindex $names 0] -location [list $west_left $bottom] -orientation MY
  place_macro -macro_name [lindex $names 1] -location [list $east_left $bottom] -orientation R0
  foreach name $names {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
  }
  dict set bank_bottom $bank $bottom
}

# soft blockages in the gaps between banks, so that routing keeps its channels
set left [expr {$west_left - $halo}]
set right [expr {$east_left + $macro_width + $halo}]
for {set bank 0} {$bank < 3} {incr bank} {
  set top [dict get $bank_bottom $bank]
  set bottom [expr {[dict get $bank_bottom [expr {$bank + 1}]] + $macro_height}]
  create_blockage -region [list $left $bottom $right $top] -soft
}

# taps and endcaps, with the rows cut around each macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# power grid
# M7 straps are the block's supply pins. Each is centred between two tracks that the top reserves
# (x = 0.016 + 0.192 j), VDD and VSS 7 reserved pitches apart, and each pair repeats every 14.
# They have the minimum width of 0.032 um, since M7 allows no width between that and 0.160 um.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set reserved_offset 0.016
set reserved_pitch 0.192
set m7_width 0.032
set m7_pitch [expr {14 * $reserved_pitch}]
set m7_spacing [expr {7 * $reserved_pitch - $m7_width}]
set first_centre [expr {$reserved_offset + $reserved_pitch / 2.0 + ceil(($core_left + 1.0) / $reserved_pitch) * $reserved_pitch}]
# pdngen measures the offset from the core edge to the strap's centre line
set m7_offset [expr {$first_centre - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing, so the cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The macro supply pins are M4 bars across the macro. M5 straps over each macro reach them.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# reserved M7 tracks
# Every third M7 track from the origin belongs to the top. An obstruction over each keeps the
# block's router and fill off it, and the abstract carries them.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set x [expr {round($reserved_offset * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
while {$x < $die_right} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
  incr x [expr {round($reserved_pitch * $dbu)}]
}

# report
set report [open $::env(BUILD)/reports/floorplan.rpt w]
puts $report [format "standard cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
puts $report [format "bank channel %.3f um, room east of the banks %.3f um, gap between banks %.3f um" $channel $east_room $bank_gap]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%s %s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_db $::env(BUILD)/floorplan.odb
