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
proc mean_place {points} {
    set count [expr {max(1, [llength $points])}]
    list [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / $count}] \
         [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / $count}]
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
# The new logic drives the changed registers' data pins. Registers of the
# same new function share one new net.
set targets [dict create]
set old_nets [dict create]
dict for {register key} $function {
    set inst [$block findInst $register]
    set data [expr {[is_flop $inst] ? [$inst findITerm D] : "NULL"}]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || [[$data getNet] getFirstOutput] eq "NULL"} {
        error "ECO trace: $register has no driven data pin in the routed layout;\
               this change is not a new function at a register's data pin and needs a change by hand"
    }
    if {![dict exists $targets $key]} {
        dict set targets $key "eco_data_[dict size $targets]"
    }
    dict lappend target_registers [dict get $targets $key] $register
    dict set old_nets $register [plain [$data getNet]]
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
# Unloaded buffers
# ============================================================================
# Buffers behind the old data pins whose outputs then reach no load other
# than such buffers stay in place without a load, since no cell is removed.
set source_nets [lmap source [dict values $sources] {lindex $source 0}]
set dead_pins [dict create]
dict for {register net} $old_nets {
    dict set dead_pins "$register D" 1
}
set unloaded {}
set queue [lsort -unique [dict values $old_nets]]
while {[llength $queue]} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net   [$block findNet $name]
    if {$name in $source_nets || [llength [$net getBTerms]]} continue
    set live 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![dict exists $dead_pins "[plain [$iterm getInst]] [[$iterm getMTerm] getName]"]} {
            set live 1
        }
    }
    set driver [$net getFirstOutput]
    if {$live || $driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set inst  [$driver getInst]
    set input [input_iterm $inst]
    lappend unloaded [list [plain $inst] [[$inst getMaster] getName] $name]
    dict set dead_pins "[plain $inst] [[$input getMTerm] getName]" 1
    lappend queue [plain [$input getNet]]
}

# ============================================================================
# Trace
# ============================================================================
set out [open $::env(ECO_TRACE) w]
dict for {key net} $targets {
    puts $out [join [list target $net 0 {*}[split $key " "]] "\t"]
    foreach register [dict get $target_registers $net] {
        puts $out [join [list register $register $net [dict get $old_nets $register]] "\t"]
    }
    puts "ECO trace: $net carries the new function of [join [dict get $target_registers $net] {, }]"
}
# The base's hold repair put hold cells ahead of some of the changed
# registers, and the cut leaves them behind. Such a new net keeps a hold
# delay, which the map puts between the new logic and the registers.
dict for {net registers} $target_registers {
    foreach register $registers {
        set driver [[$block findNet [dict get $old_nets $register]] getFirstOutput]
        if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
            puts $out [join [list delay $net] "\t"]
            puts "ECO trace: $net keeps a hold delay, since a hold cell drove $register"
            break
        }
    }
}
dict for {leaf source} $sources {
    lassign $source net parity
    puts $out [join [list source {*}[split $leaf " "] $net $parity] "\t"]
    puts "ECO trace: $leaf is read from $net[expr {$parity ? { inverted} : {}}]"
}
foreach buffer $unloaded {
    puts $out [join [list unloaded {*}$buffer] "\t"]
    puts "ECO trace: [lindex $buffer 0] ([lindex $buffer 1]) stays in place without a load"
}

# Places of the sources' drivers, and of the mean of each net's loads, in
# DEF units. A new net's loads are its registers.
dict for {net registers} $target_registers {
    set place [mean_place [lmap register $registers {centre [$block findInst $register]}]]
    puts $out [join [list place $net {*}$place {*}$place] "\t"]
}
# Places of the nets' drivers and of the mean of their loads, in DEF units
foreach name [lsort -unique $source_nets] {
    set net    [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_place [centre [$driver getInst]]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set driver_place [list [$box xMin] [$box yMin]]
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [centre [$iterm getInst]] : [continue]} }]
    puts $out [join [list place $name {*}$driver_place {*}[mean_place $loads]] "\t"]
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
