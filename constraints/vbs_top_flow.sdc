source [file join [file dirname [info script]] vbs_top_func.sdc]

# the flow's stages lift the case analysis of scan_en for electrical and hold repair;
# it is then timed on core_clk with the scan inputs' budget, so that hold repair also
# covers its paths to the top's scan flops and to the tiles' scan_en pins
set_input_delay {*}$core -max 471.5 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan_en changes only between shift and capture, which run at the 5 ns shift clock,
# so the flow gives it three periods; sign-off times it in the shift mode
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
