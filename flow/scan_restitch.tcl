# ============================================================================
# scan_restitch.tcl  Scan chains stitched again along the built tree
# ============================================================================
source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]

proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

proc output_iterm {inst} {
    lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}

proc input_iterm {inst} {
    lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0
}

# Scan inputs behind a net, through buffers and inverters
proc scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[single_input $inst] && [[$inst getMaster] findMTerm SI] eq "NULL"} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_inputs [$output getNet]]
            }
        }
    }
    return $found
}

# ============================================================================
# Present chains
# ============================================================================
# A chain starts on the net that reaches the first scan input from its
# scan_in port, and ends on the input of the buffers that serve its
# scan_out port alone. An inverter there belongs to the old last flop's
# link, which repair may have built from a pair, so the end stops at it.
set starts  {}
set tails   {}
set lengths {}
set present {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {![llength [lsearch -all -inline -exact [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] SI]]} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || ![single_input [[lindex $loads 0] getInst]]} {
            error "Scan: no scan input found behind scan_in\[$index\]"
        }
        set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    lappend starts $net

    set chain {}
    set next  [scan_inputs $net]
    while {[llength $next] == 1} {
        lappend chain [lindex $next 0]
        set next [scan_inputs [[[lindex $next 0] findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
        error "Scan: chain $index forks after [llength $chain] flops"
    }
    lappend present $chain
    lappend lengths [llength $chain]

    set net  [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tail ""
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![single_input $inst] || [[$inst getMaster] findMTerm SI] ne "NULL" || [sinks $net] != 1
                || [string match INV* [[$inst getMaster] getName]]} break
        set tail [input_iterm $inst]
        set net  [$tail getNet]
    }
    if {$tail eq ""} {
        error "Scan: scan_out\[$index\] has no buffer of its own"
    }
    lappend tails $tail
}

set flops [scan_flops $block]
if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
    error "Scan: the chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] scan flops"
}

# ============================================================================
# New order
# ============================================================================
set chains [scan_order $flops $lengths]
lassign [scan_crossings $present] groups_before leaves_before
lassign [scan_crossings $chains] groups_after leaves_after

set touched {}
foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
}
foreach tail $tails {
    lappend touched [[$tail getNet] getName]
    $tail disconnect
}

# ============================================================================
# Stitching
# ============================================================================
set link 0
foreach chain $chains start $starts tail $tails {
    set net $start
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            while {[$block findNet scan_link_[incr link]] ne "NULL"} {}
            set net [odb::dbNet_create $block scan_link_$link]
            [$inst findITerm QN] connect $net
        }
    }
    $tail connect $net
}

# Buffers that served only the old links are removed, and flop outputs that
# fed only a scan input are left open again.
proc prune {net} {
    if {[sinks $net] > 0} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        odb::dbNet_destroy $net
    } elseif {[single_input $inst]} {
        set input [[input_iterm $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
            prune $input
        }
    }
}

set removed [llength [$block getInsts]]
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        prune $net
    }
}
set removed [expr {$removed - [llength [$block getInsts]]}]

puts "Scan: chains stitched again in [llength $chains] chains of [join [lsort -integer -unique $lengths] { to }] flops"
puts "Scan: links across clock gate groups $groups_before before, $groups_after after"
puts "Scan: links across leaf cells $leaves_before before, $leaves_after after"
puts "Scan: $removed buffers of the old links removed"
