set core_period 853.3
set line_period 2560
source [file join [file dirname [info script]] top_common.sdc]

# the flow leaves the scan enable free, so that shift paths get hold repair too
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# the scan ports change only in shift at 10 ns, and the scan enable only between shift and capture, so the flow keeps only their hold checks
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
