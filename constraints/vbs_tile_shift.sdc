set period 5000.0

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, 50% of the period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.5 * $period}]

# reset
set_input_delay {*}$outside -max $budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# feeder
set feeder_in [get_ports {fd_ready fd_channel* fd_flags* fd_valid fd_data*}]
set feeder_out [get_ports {fd_take fd_req fd_near fd_release}]
set_input_delay {*}$outside -max $budget $feeder_in
set_input_delay {*}$outside -min 0 $feeder_in
set_output_delay {*}$outside -max $budget $feeder_out
set_output_delay {*}$outside -min 0 $feeder_out

# result
set result_in [get_ports res_ready]
set result_out [get_ports {res_valid res_data* res_last}]
set_input_delay {*}$outside -max $budget $result_in
set_input_delay {*}$outside -min 0 $result_in
set_output_delay {*}$outside -max $budget $result_out
set_output_delay {*}$outside -min 0 $result_out

# control
set control_in [get_ports {ctl_cfar_scale* ctl_cfar_min* ctl_a_min* ctl_a_max* ctl_k_min* ctl_k_max*}]
set control_out [get_ports ctl_busy]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $budget $control_out
set_output_delay {*}$outside -min 0 $control_out

# scan
# scan_en is timed here with both of its values, as an input like scan_in, so that
# the change between shift and capture reaches every SE and clock-gate test-enable
# pin within the half period that the budget leaves inside
set scan_in_ports [get_ports {scan_en scan_in*}]
set scan_out_ports [get_ports scan_out*]
set_input_delay {*}$outside -max $budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $budget $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
