# Gated clock branches, for the clock-tree stage. A branch is the registers and macro clock
# pins below one clock gate, reached through buffers. The caller defines the corners and
# reads the constraints.

# Register and gate clock pins below a clock net, through buffers.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc gate_pins {gate} {
  return [list [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
    [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
}
