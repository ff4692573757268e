# ============================================================================
# eco.tcl  Timing repair on the routed and extracted layout
# ============================================================================
# Setup and hold are repaired against the extracted parasitics of the
# routed layout. Only the nets that the repair touched are routed again, and
# a layout that meets both margins is passed on as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reports.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set ::env(EXTRACTED_SPEF) $::env(RESULTS_DIR)/5_4_eco.spef
source [file join [file dirname [info script]] extract.tcl]

# The port delays count from the mean clock arrival of the routed tree, as
# sign-off reads them, so the SDC is read again.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
report_stage 5_4_eco_before

# Setup is repaired up to the margin that the threshold swap keeps, and hold
# up to its own margin at the ends that miss it. By default hold repair also
# pads ends that meet the margin, which once cost 3,083 cells for 29
# failing ends. A round that reroutes nets is extracted again, for up to
# ECO_ROUNDS rounds.
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTED_SETUP_MARGIN_PS)
set ::env(HOLD_SLACK_MARGIN)  $::env(ROUTED_HOLD_MARGIN_PS)
set block [ord::get_db_block]

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

for {set round 1} {1} {incr round} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN)} {
        puts [format "ECO: setup %.1f ps and hold %.1f ps met after %d repair rounds" $setup $hold [expr {$round - 1}]]
        break
    }
    if {$round > $::env(ECO_ROUNDS)} {
        puts [format "ECO: setup %.1f ps and hold %.1f ps after %d repair rounds" $setup $hold $::env(ECO_ROUNDS)]
        break
    }

    # Layout before the repair
    # Each signal net is known by its pins and each cell by its master and
    # place, so that only the wires of nets that the repair touched are
    # routed again.
    remove_fillers
    array unset pins_before
    array unset state_before
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set pins_before([$net getName]) [net_pins $net]
        }
    }
    foreach inst [$block getInsts] {
        set state_before([$inst getName]) [cell_state $inst]
    }

    # Repair
    global_route -start_incremental
    repair_timing_helper -setup
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
    set_dont_use $::env(HOLD_CELLS)
    detailed_placement

    # Touched nets
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists state_before($name)] && $state_before($name) eq [cell_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: round $round, [dict size $touched] nets routed again"

    # Route, fill and supplies
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    source [file join [file dirname [info script]] extract.tcl]
    report_stage 5_4_eco_round$round
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
