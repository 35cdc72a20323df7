# the routed top with its clock nets alone: the trunks from the port down the channel and along the
# spine to the tile pins, and the register trees in the spine and the edge strips
source flow/top/views.tcl
read_def $::env(IN)

gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -width 1600 [file normalize $::env(OUT)]
} false
