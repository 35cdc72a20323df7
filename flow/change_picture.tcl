if {$::env(LEVEL) eq "top"} {
    source flow/top/views.tcl
} else {
    source flow/views.tcl
}
read_def $::env(IN)

# the nets that the change rewired, highlighted over the placed cells
set nets {}
set file [open $::env(NETS)]
foreach line [lrange [split [read $file] \n] 2 end] {
    set words [split $line \t]
    if {[llength $words] == 4} { dict set nets [lindex $words 3] 1 }
}
close $file

gui::show {
    gui::set_display_controls "Nets/*" visible false
    foreach name [dict keys $nets] {
        select -type Net -name $name -highlight 0
    }
    save_image -area $::env(AREA) -width 1200 [file normalize $::env(OUT)]
} false
