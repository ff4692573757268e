# ============================================================================
# clock_latency.tcl  Clock arrival at every register, one corner
# ============================================================================
# Libraries of one corner
set corner $::env(CORNER)
foreach vt {LVT SLVT RVT} {
    foreach library [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)

# A clock port that still drives register pins itself has no tree yet
set block  [ord::get_db_block]
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk} && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr direct
    }
}
if {$direct > 0} {
    puts "clk drives $direct register clock pins directly: no clock tree in $::env(STAGE_DB)"
    exit 1
}

# ============================================================================
# Parasitics
# ============================================================================
# Extracted parasitics of the routed layout, else an estimate
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}
set_propagated_clock [all_clocks]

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
