source [file join [file dirname [info script]] vbs_tile_func.sdc]

# the flow leaves the scan enable free, so that shift paths also get hold repair
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, which run at the 5 ns shift
# clock, so the flow gives it three periods; sign-off times it in the shift mode
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
