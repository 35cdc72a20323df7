source flow/views.tcl
read_def $::env(IN)

gui::show {
    gui::set_display_controls "Nets/*" visible false
    save_image -width 1600 [file normalize $::env(OUT)]
} false
