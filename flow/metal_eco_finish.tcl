# ============================================================================
# metal_eco_finish.tcl  ECO database, netlist and wiring checks
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# ============================================================================
# Wiring
# ============================================================================
# Opens of every net by metal alone, and the router's rules over the area
# of the changed nets' wiring with a margin of one group pitch.
set faults [check_wiring -verbose]

set stream  [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $stream]] "\n"]
close $stream
set margin [expr {20 * [$block getDefUnits]}]
set area {}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {$box eq "NULL"} continue
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $area]} {
        set area $corners
    }
    lassign $area lx ly ux uy
    set area [list [expr {min($lx, [lindex $corners 0])}] [expr {min($ly, [lindex $corners 1])}] \
                   [expr {max($ux, [lindex $corners 2])}] [expr {max($uy, [lindex $corners 3])}]]
}
lassign $area lx ly ux uy
set die [$block getDieArea]
set area [list [expr {max([$die xMin], $lx - $margin)}] [expr {max([$die yMin], $ly - $margin)}] \
               [expr {min([$die xMax], $ux + $margin)}] [expr {min([$die yMax], $uy + $margin)}]]
drt::check_drc -box $area -output_file $::env(ECO_DRC_REPORT)
set violations 0
set stream [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $stream] "\n"] {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $stream

set result [open $::env(ECO_WIRING) w]
puts $result "wiring_faults $faults"
puts $result "drc_violations $violations"
puts $result "drc_area_um [lmap value $area {expr {$value / double([$block getDefUnits])}}]"
close $result
puts "ECO finish: $faults wiring faults, $violations DRC violations"

# ============================================================================
# Endpoints of the changed paths
# ============================================================================
# Every timing endpoint in the fan-out of a changed net, through logic up to
# register, macro and port pins, is on a path that the ECO changed.
set endpoints [dict create]
set queue {}
foreach name $changed {
    lappend queue [$block findNet $name]
}
array set seen {}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            dict set endpoints "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set endpoints [$bterm getName] 1
        }
    }
}
set stream [open $::env(ECO_ENDPOINTS) w]
puts $stream [join [lsort [dict keys $endpoints]] "\n"]
close $stream

# ============================================================================
# Database and netlist
# ============================================================================
write_db $::env(ECO_DB)
write_verilog $::env(ECO_NETLIST)
