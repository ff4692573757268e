# ============================================================================
# timing_inputs.tcl  Libraries, constraints and parasitics of a timed layout
# ============================================================================

# ============================================================================
# Libraries
# ============================================================================
# One corner is read without corner names, several each under its own name
proc read_corner_libraries {corners} {
    set named [expr {[llength $corners] > 1}]
    if {$named} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set options [expr {$named ? [list -corner $corner] : {}}]
        foreach vt {LVT SLVT RVT} {
            foreach library [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
                read_liberty {*}$options $library
            }
        }
        foreach macro $::env(MACROS) {
            read_liberty {*}$options $::env(LIB_DIR)/$macro.lib
        }
    }
}

# ============================================================================
# Constraints
# ============================================================================
# Every file is read at global level, so that a variable set by one file
# (psw_grade) is seen by the next and by the calling script.
proc read_constraints {{command read_sdc}} {
    foreach sdc $::env(SDC) {
        uplevel #0 [list $command $sdc]
    }
}

# ============================================================================
# Parasitics
# ============================================================================
# Extracted parasitics of the routed layout, else an estimate
proc read_parasitics {} {
    if {$::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics estimated from the placement"
    }
}
