# Shift-mode timing of the final database at one corner: the number of timing endpoints, how
# many of them have a setup and a hold check, and the worst setup and hold slack.
# A report for the run records; it judges no limit. One corner a session.
#
#   CORNER=SS|FF SDC=constraints/rdh_shift.sdc BUILD=build/rdh PLATFORM_DIR=... \
#     openroad -exit -no_init -threads 8 scripts/shift_timing.tcl
#
# STAGE=4_cts reads an earlier database with parasitics estimated from placement instead of
# the final one with its SPEF.
#
# It stops with an error on a missing input, a corner it does not know or an endpoint whose
# slack it cannot read.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set corner $::env(CORNER)
set sdc $::env(SDC)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
if {$corner ni {SS FF}} {
  error "shift timing: unknown corner $corner"
}
set inputs [list $build/$stage.odb $sdc]
if {$stage eq "6_final"} {
  lappend inputs $build/6_final.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    error "shift timing: missing $file"
  }
}

foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
}
foreach vt {LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $build/$stage.odb
if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc

set endpoints 0
set setup 0
set hold 0
foreach pin [sta::endpoints] {
  incr endpoints
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    if {![string is double -strict $slack]} {
      error "shift timing: slack '$slack' of [get_full_name $pin] not read"
    }
    if {abs($slack) > 1e20} {
      continue
    }
    if {$side eq "max"} {
      incr setup
    } else {
      incr hold
    }
  }
}
puts [format "shift timing %s %s: %d endpoints, %d with a setup check, %d with a hold check" \
  $corner $sdc $endpoints $setup $hold]
puts [format "shift timing %s: worst setup %.2f ps, worst hold %.2f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format end -group_path_count 5
