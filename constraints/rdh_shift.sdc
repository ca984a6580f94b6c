# core clock, scan shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration clock, scan shift at 100 MHz
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan_en is high for the whole shift: every flop takes SI and every clock gate is open.
# The clock gates' SE pins stay free, since the timer passes no clock edge through a gate
# whose SE is held at 1, and scan_en is timed as a port of clk with the other shift inputs
# below. Before scan insertion there is no scan flop.
set scan_flop_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
if {[llength $scan_flop_enables] > 0} {
  # the scan flops' scan-enable pins are held at 1 for the whole shift
  set_case_analysis 1 $scan_flop_enables
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core ports, 40% of the period each way
set core_inputs [get_ports {pe_valid[*] pe_tag[*] pe_count[*] pe_data[*] res_ready scan_en}]
set core_outputs [get_ports {pe_ready[*] res_valid res_tag[*] res_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# configuration ports and the configuration chain, 40% of the period each way
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# The resets stay asynchronous during shift and enter their reset synchronizers, so no hold check applies.
# The bound of one shift period keeps the path timed.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk stay asynchronous during shift, and no chain crosses between them. The functional
# crossings are bounded to one shift period, and hold has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
