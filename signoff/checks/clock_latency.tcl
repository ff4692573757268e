# ============================================================================
# clock_latency.tcl  Clock arrival at every register, one corner
# ============================================================================
source [file join [file dirname [info script]] clock_session.tcl]

# ============================================================================
# Arrivals
# ============================================================================
# Late rising arrivals, with the derates of the constraints
# An SRAM pin also names its macro and the clock gate that drives it,
# found upstream through the tree's buffers.
proc driving_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "none"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
            }
        }
    }
    return "none"
}

set output [open $::env(OUTPUT) w]
set count  0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set arrival [format "%.2f" [get_property $pin arrival_max_rise]]
    if {[get_property $cell is_memory]} {
        set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        puts $output [join [list sram [get_full_name $pin] $arrival [[$inst getMaster] getName] [string map [list "\\" ""] [driving_gate $iterm]]] "\t"]
    } else {
        puts $output [join [list flop [get_full_name $pin] $arrival] "\t"]
    }
    incr count
}
close $output
puts "$count clock pins at $corner"
