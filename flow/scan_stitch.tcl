# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================
set db    [ord::get_db]
set block [ord::get_db_block]

# The pins are fixed in the floorplan, so the flow skips its first global
# placement. The chains need locations, so it runs here.
if {[all_pins_placed]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ============================================================================
# Chains
# ============================================================================
# The flops are cut into one vertical stripe per chain, west to east. A chain
# runs north along the west half of its stripe and back south along the east
# half, so it starts and ends near the scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops  [lsort -integer -index 1 $flops]
set count  $::env(SCAN_CHAINS)
set total  [llength $flops]
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half   [expr {[llength $stripe] / 2}]
    set north  [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set south  [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap flop [concat $north $south] { lindex $flop 0 }]
}

# The first synchronizer stage must feed only the second in every mode, so
# the second follows it in its chain, never a port or another flop.
set first  [lsearch -inline -glob [lmap flop $flops { [lindex $flop 0] getName }] u_sync.stage1*]
set second [lsearch -inline -glob [lmap flop $flops { [lindex $flop 0] getName }] u_sync.stage2*]
if {$first ne "" && $second ne ""} {
    set second_inst [$block findInst $second]
    set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $second_inst }]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain [$block findInst $first]]
        expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second_inst]}
    }]
}

# ============================================================================
# Stitching
# ============================================================================
# SDFH gives only QN, so every link inverts. Each chain ends on a buffer to
# its scan_out port, in place of the tie cell that held the port at 0.
proc output_net {inst index} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_link_$index]
        $iterm connect $net
    }
    return $net
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set link   0
set index  0
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst [incr link]]
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {[llength [$port_net getBTerms]] != 1} {
        error "Scan: scan_out\[$index\] shares its net with another port"
    }
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $driver
    }
    set tail [odb::dbInst_create $block $buffer scan_out_buffer_$index]
    [$tail findITerm A] connect $net
    [$tail findITerm Y] connect $port_net

    puts "Scan: chain $index holds [llength $chain] flops"
    incr index
}
