source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# the top's own flops become scan flops in place, stitched after global placement
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_.*)$} $name -> drive flavour]} continue
    set twin [$db findMaster SDFH${drive}_$flavour]
    if {$twin eq "NULL"} { error "scan: no scan twin for $name" }
    set nets {}
    foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} { $group addInst $flop }
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# inferred clock gates come with their test enable tied low, so shift would stop their registers
set ties {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    set net [$term getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    if {$net ne "NULL"} {
        $term disconnect
        dict set ties [$net getName] $net
    }
    $term connect $scan_enable
    incr gates
}
dict for {name net} $ties {
    set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach term [$net getITerms] { odb::dbInst_destroy [$term getInst] }
    odb::dbNet_destroy $net
}
puts "scan: $swapped flops swapped, $gates clock gates opened by scan_en"

global_connect
write_db $::env(OUT)
