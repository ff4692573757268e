# ============================================================================
# spares_group_removed.tcl  Placed layout with one spare group removed
# ============================================================================
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The database refuses to remove a dont_touch cell or net, so the flags
# are lifted first.
set prefix  $::env(SPARE_PREFIX)
set tie     [$block findNet ${prefix}20_tie]
$tie setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${prefix}20_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
odb::dbNet_destroy $tie
puts "$removed cells of spare group 20 removed"
write_def $::env(OUTPUT)
