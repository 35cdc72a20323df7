# The ECO stage's own set-up is run from its script's text up to its first summary, so that this
# session reads the layout, parasitics and constraints exactly as the stage does. A script without
# that summary line stops the session.
set session_started [clock milliseconds]
set file [open flow/eco.tcl]
set stage [read $file]
close $file
set stop [string first {set before_counts [summarize before]} $stage]
if {$stop < 0} { error "timers: flow/eco.tcl has no first summary to stop at" }
eval [string range $stage 0 [expr {$stop - 1}]]

# every end's worst slack at each corner
file mkdir $::env(ENDS)
foreach corner $corners {
    foreach delay {max min} {
        set out [open $::env(ENDS)/$corner.$delay.tsv w]
        set count 0
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                -endpoint_path_count 1] {
            puts $out [join [list [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]] [get_property $path slack]] \t]
            incr count
        }
        close $out
        if {$count == 0} { error "timers: no $delay paths at $corner" }
        puts "timers: $::env(LEVEL) $corner $delay $count paths"
    }
}
puts [format "timers: %s session done in %.1f s" $::env(LEVEL) [expr {([clock milliseconds] - $session_started) / 1000.0}]]
