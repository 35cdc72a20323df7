set core_period 853.3
set line_period 2560

# every input driven as the specification chooses
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] tile_common.sdc]

# capture and normal operation keep the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]
