# ============================================================================
# clock_slew.tcl  Slew at every pin of the clock tree
# ============================================================================
source [file join [file dirname [info script]] clock_session.tcl]

# ============================================================================
# Tree pins
# ============================================================================
# The tree is traced from the clock port through every cell that it meets,
# and a register or SRAM clock pin ends a branch. Each pin gets its largest
# late slew, rising or falling, in ps.
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set leaves [get_full_name $pin] 1
}

proc pin_kind {pin cell} {
    if {[get_property $cell is_memory]} {
        return sram
    }
    if {[dict exists $::leaves [get_full_name $pin]]} {
        return flop
    }
    set name [get_name $cell]
    if {[string match ICG* $name]} {
        return gate
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return buffer
    }
    return other
}

set output [open $::env(OUTPUT) w]
set port [get_ports clk]
puts $output [join [list port [get_full_name $port] - [format "%.2f" [get_property $port slew_max]]] "\t"]
set count 1

set nets [list [get_nets -of_objects $port]]
set seen [dict create]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set instance [get_cells -of_objects $pin]
        set cell [get_lib_cells -of_objects $instance]
        set kind [pin_kind $pin $cell]
        puts $output [join [list $kind $name [get_name $cell] [format "%.2f" [get_property $pin slew_max]]] "\t"]
        incr count
        if {$kind in {flop sram}} {
            continue
        }
        foreach driver [get_pins -of_objects $instance -filter "direction==output"] {
            puts $output [join [list $kind [get_full_name $driver] [get_name $cell] [format "%.2f" [get_property $driver slew_max]]] "\t"]
            incr count
            set next [get_nets -quiet -of_objects $driver]
            if {$next ne ""} {
                lappend nets $next
            }
        }
    }
}
close $output
puts "$count clock tree pins at $corner"
