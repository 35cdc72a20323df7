set core_period 10000
set line_period 10000

# every input driven as the specification chooses
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] tile_common.sdc]

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
