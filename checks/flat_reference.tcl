# The register that the top's port budgets count from, found as the top's sign-off finds it: the top's
# netlist with the tiles as their timing view of this corner, the top's own parasitics and the mode's
# constraints, one corner a session. Flat timing names it, because in the flat netlist the register
# nearest the mean would be sought among the tiles' registers too.
source flow/top/views.tcl
read_verilog $::env(TOP_NETLIST)
link_design arb_top

with_output_to_variable text [list read_spef $::env(TOP_SPEF)]
puts -nonewline $text
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $text line]} {
    error "flat reference: $::env(TOP_SPEF) does not match the top's netlist: $line"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
foreach clock {clk_core clk_line} {
    set words [at_mean_arrival $clock]
    if {"-reference_pin" ni $words} { error "flat reference: the port budgets of $clock have no reference register" }
    set name [get_full_name [lindex $words end]]
    if {[string match u_tile* $name]} { error "flat reference: $name of $clock lies inside a tile" }
    puts "flat reference: $corner $clock $name"
    puts $out [list $clock $name]
}
close $out
