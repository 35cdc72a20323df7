source $platform/setRC.tcl

# the platform's averages make clock wires almost three times as resistive as M5, where the trunks run
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layer $clock_rc_layer
