source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# plain flops become scan flops in place; their scan inputs are stitched after global placement
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_flop_swap {
        if {![string match ${plain}_* $name]} continue
        set twin [$db findMaster [string map [list $plain $scan] $name]]
        set nets {}
        foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
        set inst_name [$inst getName]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $inst_name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
}
puts "scan: $swapped flops swapped"

# gates that synthesis inferred have their test enable tied low; shift must open them
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] eq "scan_en"} continue
    $term disconnect
    $term connect $scan_enable
    dict set ties [$net getName] $net
}
dict for {name net} $ties {
    set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $net
}

global_connect
write_db $::env(OUT)
