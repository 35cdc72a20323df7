source flow/top/views.tcl
read_def $::env(IN)

gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    save_image -width 4000 [file normalize $::env(OUT)]
} false
