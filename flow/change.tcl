if {$::env(LEVEL) eq "top"} {
    source flow/top/views.tcl
    source flow/top/settings.tcl
} else {
    source flow/views.tcl
    source flow/$::env(LEVEL).tcl
}
read_db $::env(IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUT)] change]
set started [clock milliseconds]

# names as the netlist writes them, with or without the escapes of the database
proc find_instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "change: no cell named $name"
}
proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    return NULL
}
proc plain {name} {
    string map {\\ {}} $name
}

# the edits
global_route -start_incremental
set touched {}
set taken {}
set rewired {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
        take {
            set inst [find_instance [lindex $line 1]]
            if {![regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group role]} {
                error "change: [$inst getName] is no spare"
            }
            if {[dict exists $taken [$inst getName]]} { error "change: [$inst getName] taken twice" }
            dict set taken [$inst getName] [list $group $role]
        }
        connect {
            lassign $line - name pin net_name new
            set inst [find_instance $name]
            set term [$inst findITerm $pin]
            if {$term eq "NULL"} { error "change: $name has no pin $pin" }
            set net [find_net $net_name]
            if {$net eq "NULL"} {
                if {$new ne "new"} { error "change: no net named $net_name" }
                set net [odb::dbNet_create $block $net_name]
            }
            set old [$term getNet]

            # spares and their tie nets are held against the repair stages
            set held {}
            foreach object [list $inst $net $old] {
                if {$object ne "NULL" && [$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend held $object
                }
            }
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $term disconnect
            }
            $term connect $net
            foreach object $held {
                $object setDoNotTouch 1
            }
            dict set touched [$net getName] 1
            lappend rewired [list [plain [$inst getName]] $pin [expr {$old eq "NULL" ? "-" : [plain [$old getName]]}] [plain [$net getName]]]
        }
        default {
            error "change: unparsed edit: $line"
        }
    }
}
close $file

# every touched net is routed again, nets left without pins go
set rerouted 0
set removed 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed
        continue
    }
    incr rerouted
}
puts "change: [dict size $taken] spares taken, [llength $rewired] pins rewired, $rerouted nets to route again, $removed nets left empty"
global_route -end_incremental

detailed_route -output_drc $reports.drc.rpt -verbose 1

# route checks
set violations [drt::detailed_route_num_drvs]
drt::check_drc -output_file $reports.check_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set antennas [check_antennas]
puts "change: $violations router violations, $markers from check_drc, $unrouted unrouted nets, $antennas antenna violations"
if {$violations + $markers + $unrouted + $antennas > 0} {
    write_db $reports.rejected.odb
    error "change: routing left $violations router violations, $markers from check_drc, $unrouted unrouted nets and $antennas antenna violations"
}
write_db $::env(OUT)

# tables of the spares taken and of the nets rewired
set table [open $reports.spares.tsv w]
puts $table "instance\tgroup\trole\tmaster\tpin\tnet"
dict for {name entry} $taken {
    lassign $entry group role
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $table [join [list $name $group $role [[$inst getMaster] getName] [[$term getMTerm] getName] [plain [$net getName]]] \t]
    }
}

# tie cells of a group whose nets now reach logic
set ties {}
foreach entry $rewired {
    lassign $entry name pin from to
    if {![regexp {^spare_g(\d+)_(lo|hi)$} $to -> group level]} continue
    if {[string match spare_g${group}_* $name]} continue
    dict set ties $to [list $group $level]
}
dict for {name entry} $ties {
    lassign $entry group level
    set role [expr {$level eq "lo" ? "tielo" : "tiehi"}]
    set inst [$block findInst spare_g${group}_$role]
    if {$inst eq "NULL"} { error "change: no tie cell drives $name" }
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getName] eq $name} {
            puts $table [join [list [$inst getName] $group $role [[$inst getMaster] getName] [[$term getMTerm] getName] $name] \t]
        }
    }
}
close $table
set table [open $reports.nets.tsv w]
puts $table "instance\tpin\tfrom\tto"
foreach entry $rewired {
    puts $table [join $entry \t]
}
close $table

puts [format "change: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
