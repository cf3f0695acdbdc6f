source [file join [file dirname [info script]] vbs_tile_func.sdc]

# the flow leaves the scan enable free, so that shift paths also get hold repair
unset_case_analysis [get_ports scan_en]
