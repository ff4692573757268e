# ============================================================================
# clock_weak_leaf.tcl  Database with one leaf clock buffer downsized
# ============================================================================
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The leaf buffer that clocks the most flops
set leaf  ""
set most  0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set flops 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
            incr flops
        }
    }
    if {$flops > $most} {
        set leaf $inst
        set most $flops
    }
}
if {$leaf eq ""} {
    error "no leaf clock buffer in $::env(STAGE_DB)"
}

# The footprint shrinks, so the cell keeps its origin and its nets keep
# their extracted parasitics.
set before [[$leaf getMaster] getName]
if {![$leaf swapMaster $weak]} {
    error "[$leaf getName] could not take [$weak getName]"
}
puts "[$leaf getName] with $most flops: $before replaced by [$weak getName]"
write_db $::env(OUTPUT)
