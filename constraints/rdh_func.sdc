# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan_en is low in functional operation: the scan flops take D and the clock gates follow their enables.
# The shift mode has its own file with scan_en high.
set_case_analysis 0 [get_ports scan_en]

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

# pe stream ports
set pe_inputs [get_ports {pe_valid[*] pe_tag[*] pe_count[*] pe_data[*]}]
set_input_delay {*}$core_outside -max 450 $pe_inputs
set_input_delay {*}$core_outside -min 0 $pe_inputs
set_output_delay {*}$core_outside -max 450 [get_ports {pe_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pe_ready[*]}]

# result port
set res_outputs [get_ports {res_valid res_tag[*] res_data[*]}]
set_output_delay {*}$core_outside -max 500 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs
set_input_delay {*}$core_outside -max 500 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 1600 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1600 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan ports, at the shift budget of 40% of the period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# The resets are asynchronous and each enters its own reset synchronizer, so no hold check applies.
# Their delay is bounded to one core period so that a reset reaches the synchronizer within a cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Every crossing between clk and cfg_clk goes through a two-flop synchronizer or is a handshake-held bus
# that is stable before its qualifier is synchronized. The bound of one core period keeps the bits of a bus
# within one destination cycle of each other. Hold has no meaning between asynchronous clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
