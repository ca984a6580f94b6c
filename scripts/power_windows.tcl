set platform $::env(PLATFORM_DIR)
set design $::env(POWER_DESIGN)
set out $::env(POWER_OUT)
set step $::env(POWER_STEP)

# typical corner cells
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# port driver of the constraints
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# design
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $design
  link_design rdh
}

# flat netlist for simulation, without taps, fill and other cells that have no function
if {$step eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  # Before the finish stage, a net can share a cell's name (scan enable and tie cells), which
  # the simulator refuses. Such nets are renamed here, in this session only.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]net
    }
  }
  write_verilog -remove_cells $physical $out/netlist.v
  puts "removed masters: [llength $physical]"
  exit
}

read_sdc constraints/rdh_func.sdc

# parasitics
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_WIRE_RC) eq "1"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# groups: total, sequential, combinational, clock, macro, pad, each internal switching leakage total
set groups [sta::design_power [sta::cmd_scene]]
puts "POWER groups $groups"

# each instance, for the breakdown by kind of cell
set stream [open $::env(POWER_INSTANCES) w]
foreach inst [get_cells *] {
  puts $stream [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]] "\t"]
}
close $stream
