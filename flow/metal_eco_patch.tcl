# ============================================================================
# metal_eco_patch.tcl  Rewire spares to the new logic
# ============================================================================
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# Every net that loses or gains a pin is routed again
set touched [dict create]
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [string map {\\ {}} [$old getName]] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [string map {\\ {}} [$net getName]] 1
}

# ============================================================================
# Free spares and data pins
# ============================================================================
set spares [dict create]
set registers {}
set stream [open $::env(ECO_TRACE)]
foreach line [split [string trim [read $stream]] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        spare {
            lassign $fields - name master x y
            dict set spares $name [list $master $x $y]
        }
        register {
            lappend registers [lrange $fields 1 2]
        }
    }
}
close $stream

# Each changed register's data pin leaves its old net for the new net of
# its function. The old driver stays, with its other loads if any.
foreach register $registers {
    lassign $register name net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm D] eq "NULL"} {
        error "ECO patch: $name is not a register with a data pin"
    }
    rewire [$inst findITerm D] [find_net $net_name]
}

# ============================================================================
# Gates
# ============================================================================
# Each gate goes to the spare that the map chose for it, which must be a
# free spare of the gate's type.
set stream [open $::env(ECO_GATES)]
set lines  [split [string trim [read $stream]] "\n"]
close $stream
set used {}
set report [open $::env(ECO_SPARES) w]
foreach line $lines {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "gate"} continue
    lassign $fields - master name reach
    set function [lindex $fields end]
    set pins     [lrange $fields 4 end-1]
    if {![dict exists $spares $name] || [lindex [dict get $spares $name] 0] ne $master || $name in $used} {
        error "ECO patch: $name is not a free spare $master"
    }
    lappend used $name

    # The spare leaves its tie net for the new nets
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach pin_net $pins {
        lassign [split $pin_net =] pin net_name
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
        rewire $iterm [find_net $net_name]
    }
    $inst setDoNotTouch 1
    lassign [centre $inst] x y
    puts $report [join [list $name $master [format %.3f [expr {double($x) / $units}]] \
                            [format %.3f [expr {double($y) / $units}]] $reach $function [join $pins " "]] "\t"]
    puts [format "ECO patch: %s (%s) at %.2f %.2f um, %s um from its pins: %s" $name $master \
              [expr {double($x) / $units}] [expr {double($y) / $units}] $reach [join $pins " "]]
}
close $report

# ============================================================================
# Patched layout
# ============================================================================
set stream [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort [dict keys $touched]] {
    puts $stream $name
}
close $stream
puts "ECO patch: [llength $used] spares used, [dict size $touched] nets change pins"
write_def $::env(ECO_PATCHED_DEF)
