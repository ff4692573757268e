# ============================================================================
# route_unconstrained.tcl  Constraints with the clock stopped at one gate
# ============================================================================
read_db $::env(STAGE_DB)

# The first clock gate of the layout, found by its cell
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
    }
}

# Its arcs are disabled, so its registers lose the clock in functional mode
set file [open $::env(FUNC_SDC)]
set constraints [read $file]
close $file
set file [open [file join $::env(OUTPUT) psw_func.sdc] w]
puts $file $constraints
puts $file "set_disable_timing \[get_cells {$gate}\]"
close $file
puts "clock stopped at $gate"
