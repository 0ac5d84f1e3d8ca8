# Stowe-SCR flow constraints

source constraints/stowe_scr_func.sdc

# Free the scan controls so that their nets are buffered and held
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Time the scan controls like core inputs
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]
