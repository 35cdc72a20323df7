set core_period 853.3
set line_period 2560
source [file join [file dirname [info script]] top_common.sdc]

# capture and normal operation keep the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]

# the chains shift only with scan_en high, so in this mode no register takes scan_in and nothing samples scan_out
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
