# ============================================================================
# metal_eco_trace.tcl  Nets of the change in the routed layout
# ============================================================================
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# Names read back from DEF keep the escapes of their brackets
proc plain {object} {
    string map {\\ {}} [$object getName]
}
proc is_buffer {inst} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}
proc is_hold {inst} {
    string match hold* [$inst getName]
}
proc is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Registers reached from a net through buffers and inverters, each with the
# parity of the inverters on the way; any other load is listed as other.
proc reached {net parity} {
    set found {}
    if {[llength [$net getBTerms]]} {
        lappend found [list other "port of [plain $net]"]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
            set next [[output_iterm $inst] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[reached $next [expr {$parity ^ [is_inverter $inst]}]]
            }
        } elseif {[is_flop $inst] && $pin eq "D"} {
            lappend found [list register [plain $inst] $parity]
        } else {
            lappend found [list other "[plain $inst]/$pin"]
        }
    }
    return $found
}

# ============================================================================
# Functions of the patched netlist
# ============================================================================
set stream [open $::env(ECO_FUNCTIONS)]
foreach line [split [string trim [read $stream]] "\n"] {
    set fields [split $line "\t"]
    set register [lindex $fields 0]
    dict set function $register [join [lrange $fields 1 end] " "]
    dict set leaves $register [lrange $fields 2 end]
    if {[$block findInst $register] eq "NULL"} {
        error "ECO trace: changed register $register is not in the routed layout"
    }
}
close $stream

# ============================================================================
# Target nets
# ============================================================================
# Walking back from a changed register's data pin through buffers and
# inverters, the farthest net that is driven by a cell other than a hold
# cell and reaches only registers of the same new function is taken. Hold
# cells in front of it stay in front of the new logic, so that the hold
# padding of the old path is kept.
set targets [dict create]
dict for {register key} $function {
    set net    [[[$block findInst $register] findITerm D] getNet]
    set parity 0
    set chosen {}
    while {1} {
        set driver [$net getFirstOutput]
        set valid  [expr {$driver ne "NULL" && ![is_hold [$driver getInst]]}]
        if {$valid} {
            foreach load [reached $net 0] {
                lassign $load kind name load_parity
                if {$kind ne "register" || ![dict exists $function $name] ||
                    [dict get $function $name] ne $key || $load_parity != $parity} {
                    set valid 0
                    break
                }
            }
        }
        if {$valid} {
            set chosen [list $net $parity]
        }
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set parity [expr {$parity ^ [is_inverter [$driver getInst]]}]
        set net [[input_iterm [$driver getInst]] getNet]
    }
    if {![llength $chosen]} {
        error "ECO trace: no net before $register reaches only registers of its new function;\
               this change is not a new function of one net and needs a change by hand"
    }
    lassign $chosen net parity
    set driver [$net getFirstOutput]
    dict set targets [plain $net] [list [plain [$driver getInst]] [[$driver getMTerm] getName] $parity $key]
    dict lappend target_registers [plain $net] $register
}

# ============================================================================
# Source nets
# ============================================================================
# A port's source is its input buffer's output, past any hold cells. A
# register's source is its Q output, or QN read inverted, since the scan
# flops have QN only.
set sources [dict create]
dict for {register leaf_list} $leaves {
    foreach {kind name} $leaf_list {
        if {[dict exists $sources "$kind $name"]} continue
        if {$kind eq "port"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "ECO trace: port $name is not in the routed layout"
            }
            set net    [$bterm getNet]
            set parity 0
            while {[llength [set loads [lmap iterm [$net getITerms] {
                        expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]] == 1} {
                set inst [[lindex $loads 0] getInst]
                if {![is_buffer $inst]} break
                set net    [[output_iterm $inst] getNet]
                set parity [expr {$parity ^ [is_inverter $inst]}]
                if {![is_hold $inst]} break
            }
        } else {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO trace: register $name is not in the routed layout"
            }
            set iterm [$inst findITerm Q]
            set parity 0
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                set iterm  [$inst findITerm QN]
                set parity 1
            }
            set net [$iterm getNet]
        }
        dict set sources "$kind $name" [list [plain $net] $parity]
    }
}

# ============================================================================
# Trace
# ============================================================================
set out [open $::env(ECO_TRACE) w]
dict for {net target} $targets {
    lassign $target inst pin parity key
    puts $out [join [list target $net $inst $pin $parity {*}[split $key " "]] "\t"]
    puts "ECO trace: $net (driven by $inst/$pin) carries the new function of\
          [join [dict get $target_registers $net] {, }]"
}
dict for {leaf source} $sources {
    lassign $source net parity
    puts $out [join [list source {*}[split $leaf " "] $net $parity] "\t"]
    puts "ECO trace: $leaf is read from $net[expr {$parity ? { inverted} : {}}]"
}

# Places of the nets' drivers and of the mean of their loads, in DEF units
foreach name [lsort -unique [concat [dict keys $targets] [lmap source [dict values $sources] {lindex $source 0}]]] {
    set net    [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_place [centre [$driver getInst]]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set driver_place [list [$box xMin] [$box yMin]]
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [centre [$iterm getInst]] : [continue]} }]
    set load_x [expr {[tcl::mathop::+ 0 {*}[lmap point $loads {lindex $point 0}]] / max(1, [llength $loads])}]
    set load_y [expr {[tcl::mathop::+ 0 {*}[lmap point $loads {lindex $point 1}]] / max(1, [llength $loads])}]
    puts $out [join [list place $name {*}$driver_place $load_x $load_y] "\t"]
}

# Free spares: every input on a net driven by a tie cell, and an output
# that drives nothing
foreach inst [$block getInsts] {
    if {![string match spare_* [plain $inst]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [input_iterm $inst] eq "NULL"} continue
    set output_net [$output getNet]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 0
        }
    }
    if {!$tied} continue
    set box [$inst getBBox]
    puts $out [join [list spare [plain $inst] [[$inst getMaster] getName] \
                         [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
}
close $out
