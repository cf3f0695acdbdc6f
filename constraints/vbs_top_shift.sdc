# times in ps, loads in fF

# clocks
# both clock ports run the 200 MHz shift clock, aligned as in func
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# every port has half the shift period outside
set half 2500

# core_clk ports
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $half $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $half $core_out
set_output_delay {*}$core -min 0 $core_out

# cfg_clk ports, axi4-lite and chain 19
set cfg_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                       s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[19]}]
set cfg_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                        s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[19]}]
set_input_delay {*}$cfg -max $half $cfg_in
set_input_delay {*}$cfg -min 0 $cfg_in
set_output_delay {*}$cfg -max $half $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# scan enable
# The tester changes scan_en only with both clocks stopped, at least one shift period
# after the last rising edge at the clock pins and one before the next, so its change is
# timed with both of its values as a bound from the pin, not against a clock edge: one
# shift period to every SE and clock-gate test-enable pin, the tiles' through their
# views' setup arcs. No register samples it within a period of a clock edge, so it has
# no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# resets
# core_rst_n and cfg_rst_n are asserted asynchronously and reach only the first
# stage of two-flop synchronizers, so they keep the functional bound of one
# core_clk period instead of a clocked budget
set resets [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $resets

# the synchronizers absorb any arrival of the raw resets, so no hold check
set_false_path -hold -from $resets
