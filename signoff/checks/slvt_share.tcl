# ============================================================================
# slvt_share.tcl  Share of SLVT cells among all standard cells
# ============================================================================
read_db $::env(STAGE_DB)

# Macros, taps, fill and decap are not counted
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

if {$cells == 0} {
    puts "no standard cells in $::env(STAGE_DB)"
    puts "CHECK slvt_share FAIL none $::env(SLVT_SHARE_PCT)"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts "$slvt SLVT cells of $cells"
set verdict [expr {$share <= $::env(SLVT_SHARE_PCT) ? "PASS" : "FAIL"}]
puts [format "CHECK slvt_share %s %.2f %s" $verdict $share $::env(SLVT_SHARE_PCT)]
exit [expr {$verdict ne "PASS"}]
