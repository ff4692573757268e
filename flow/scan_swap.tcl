# ============================================================================
# scan_swap.tcl  Scan flops in place of synthesized flops
# ============================================================================
# SDFH has two pins that DFFHQN lacks, which odb's swapMaster refuses. Each
# flop is built anew as its scan twin and takes the old name, because
# sign-off pairs registers by name.
set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        [$inst findITerm $pin] disconnect
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "Scan: $swapped flops replaced by their scan twins"
