# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, rising edges aligned at
# the ports, so both are timed together and every crossing gets one core_clk period
create_clock -name cfg_clk -period 1886 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: the tester releases scan_en only with the clocks stopped, and the
# system ties it low, so no path starts on it here
set_case_analysis 0 [get_ports scan_en]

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

# histogram stream, north edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core -max 425 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# result stream, east edge
set_input_delay {*}$core -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 380 $result_out
set_output_delay {*}$core -min 0 $result_out

# axi4-lite on cfg_clk
set lite_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                        s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                         s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg -max 943 $lite_in
set_input_delay {*}$cfg -min 0 $lite_in
set_output_delay {*}$cfg -max 943 $lite_out
set_output_delay {*}$cfg -min 0 $lite_out

# scan ports, chain 19 on cfg_clk and chains 0 to 18 on core_clk
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 471.5 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 471.5 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$cfg -max 943 [get_ports {scan_in[19]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$cfg -max 943 [get_ports {scan_out[19]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[19]}]

# scan data through the tiles, setup only
# with scan_en held low every scan flop of a tile selects D (SDFHx1: QN = !(SE ? SI : D)),
# so a tile's scan_in is never sampled and its scan_out reaches only the next tile's
# scan_in or a scan_out port, which carries data in the shift mode alone; hold stays
# checked, since the same wires shift in the shift mode; the synthesized netlist has
# no chains yet (scan_in unread), so the exceptions follow the stitching
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]]} {
  set_false_path -setup -through [get_pins u_tile_*/scan_in*]
  set_false_path -setup -through [get_pins u_tile_*/scan_out*]
}

# resets
# core_rst_n and cfg_rst_n are asserted asynchronously and reach only the first
# stage of two-flop synchronizers (cfg_rst_n one on each clock), so they get a
# bound of one core_clk period instead of a clocked budget
set resets [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $resets

# the synchronizers absorb any arrival of the raw resets, so no hold check
set_false_path -hold -from $resets
