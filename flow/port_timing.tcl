# ============================================================================
# port_timing.tcl  Flat timing of every port, as the model's arcs
# ============================================================================
source [file join [file dirname [info script]] handoff_session.tcl]

set output [open $::env(OUTPUT) w]
puts $output [join {port arc value_ps pin cell} \t]

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc record {port arc value {pin -} {cell -}} {
    puts $::output [join [list $port $arc $value $pin $cell] \t]
}

# ============================================================================
# Inputs
# ============================================================================
# Setup is the data delay plus the setup time less the capture clock delay,
# and hold the capture clock delay plus the hold time less the data delay,
# each counted from the port, as a Liberty constraint arc.
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {arc side} {setup max hold min} {
            set end [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
            if {$end eq ""} {
                record $name ${arc}_$edge none
                continue
            }
            if {[$end is_path_delay]} {
                record $name ${arc}_$edge none [get_full_name [$end pin]] path_delay
                continue
            }
            set start [[lindex [$end points] 0] arrival]
            set delay [expr {[$end data_arrival_time] - $start}]
            set clock [$end target_clk_delay]
            set value [expr {$side eq "max" ? $delay - $clock + [$end margin] : $clock + [$end margin] - $delay}]
            set pin [$end pin]
            record $name ${arc}_$edge [ps $value] [get_full_name $pin] [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        }
    }
}

# ============================================================================
# Outputs
# ============================================================================
# Clock to output at the constraints' load, then with no load outside and
# then also without derates, so that a difference can be laid to the load,
# to the derates or to the path. For outputs the pin column holds the load
# outside in fF, and the cell column the startpoint's cell.
proc output_arrivals {suffix} {
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach side {max min} {
            foreach edge {rise fall} {
                set arrival [get_property $port arrival_${side}_$edge]
                if {$arrival eq "" || abs($arrival) > 1e6} {
                    record $name c2o_${side}_$edge$suffix none
                    continue
                }
                set load [format %.2f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
                set end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
                if {$end eq "" || [catch {get_name [get_lib_cells -of_objects [get_cells -of_objects [$end startpoint]]]} cell]} {
                    set cell -
                }
                record $name c2o_${side}_$edge$suffix [format %.2f $arrival] $load $cell
            }
        }
    }
}
# ============================================================================
# Clock tree
# ============================================================================
# Earliest and latest arrival of each clock edge over the register clock
# pins, counted from that edge at the clock port, as the model's clock tree
# paths.
proc tree_arrivals {suffix} {
    set clock [lindex [all_clocks] 0]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set pins [all_registers -clock_pins]
    foreach edge {rise fall} time [$clock waveform] {
        set start [sta::time_sta_ui $time]
        foreach {side pick} {min min max max} {
            set arrivals {}
            foreach pin $pins {
                set arrival [get_property $pin arrival_${side}_$edge]
                if {$arrival ne "" && abs($arrival) < 1e6} {
                    lappend arrivals $arrival
                }
            }
            if {![llength $arrivals]} {
                record $port tree_${side}_$edge$suffix none
                continue
            }
            set value [expr {[tcl::mathfunc::$pick {*}$arrivals] - $start}]
            record $port tree_${side}_$edge$suffix [format %.2f $value] [llength $arrivals] -
        }
    }
}

output_arrivals ""
tree_arrivals ""

set_load 0 [all_outputs]
read_spef $::env(SPEF)
output_arrivals _unloaded

unset_timing_derate
output_arrivals _underated
tree_arrivals _underated

close $output
