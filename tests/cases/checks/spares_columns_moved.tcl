# ============================================================================
# spares_columns_moved.tcl  Placed layout with two grid columns of spares moved
# ============================================================================
# The groups of grid columns 4 and 5 are moved two pitches west, onto
# columns 2 and 3. The count stays and a hole two columns wide opens. A
# single missing group leaves a hole of about one pitch, within the bound.
source [file join [file dirname [info script]] .. .. .. flow spare_cells.tcl]
read_db $::env(STAGE_DB)
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set groups [expr {int(round(ceil($::env(SPARE_SHARE_PERCENT) * $::env(SPARE_BASE_CELLS) / 100.0) / [dict size [spare_group]]))}]
set pitch  [expr {round([lindex [spare_grid $core $groups] 2])}]
set core_x [$core xMin]

set moved 0
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {($x - $core_x) / $pitch in {4 5}} {
        $inst setLocation [expr {$x - 2 * $pitch}] $y
        incr moved
    }
}
puts "$moved spare cells of grid columns 4 and 5 moved two pitches west"
write_def $::env(OUTPUT)
