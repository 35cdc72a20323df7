if {$::env(LEVEL) eq "top"} {
    source flow/top/views.tcl
    source flow/top/settings.tcl
} else {
    source flow/views.tcl
    source flow/$::env(LEVEL).tcl
}
read_db $::env(IN)
