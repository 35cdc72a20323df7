set core_period 10000
set line_period 10000
source [file join [file dirname [info script]] top_common.sdc]

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
