# ============================================================================
# check_route.tcl  Routed-layout gate of continuous integration
# ============================================================================
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set script      [file normalize [info script]]
set project_dir [file dirname [file dirname $script]]
set results_dir [setting RESULTS_DIR .]
set reports_dir [setting REPORTS_DIR .]

set stage_db    [setting STAGE_DB [file join $results_dir 6_final.odb]]
set spef        [setting SPEF [file join $results_dir 6_final.spef]]
set drc_report  [setting DRC_REPORT [file join $reports_dir 5_route_drc.rpt]]
set pending     [setting PENDING [file join $project_dir signoff pending]]
set route_dir   [setting ROUTE_DIR [pwd]]
set design      [setting DESIGN_NAME psw]
set sdc(func)   [setting FUNC_SDC [file join $project_dir constraints psw_func.sdc]]
set sdc(shift)  [setting SHIFT_SDC [file join $project_dir constraints psw_shift.sdc]]

set modes       {func shift}
set corners     {slow fast}

# ============================================================================
# Timing session
# ============================================================================
# Each corner and mode is timed in a session of its own, which this script
# starts as a child of itself. The child prints its figures on SESSION lines.
if {[info exists ::env(ROUTE_SESSION)]} {
    lassign $::env(ROUTE_SESSION) corner mode

    # Libraries of every flavour that the layout may contain, and the SRAMs
    set lib_dir  [setting LIB_DIR [file join [setting PLATFORM_DIR .] lib NLDM]]
    set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    set process  [dict get {slow SS fast FF} $corner]
    foreach vt [setting ROUTE_VTS {LVT SLVT RVT}] {
        foreach {family stamp} $families {
            set pattern asap7sc7p5t_${family}_${vt}_${process}_nldm_${stamp}.lib*
            set library [glob -nocomplain -directory $lib_dir $pattern]
            if {[llength $library] != 1} {
                error "no single library $pattern in $lib_dir"
            }
            read_liberty [lindex $library 0]
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty [file join $lib_dir $macro.lib]
    }

    read_db $stage_db
    read_spef $spef

    # Constraints
    # The port budgets count from the mean clock arrival of the built tree.
    set ::clock_tree_built 1
    with_output_to_variable sdc_text {
        set sdc_failed [catch {read_sdc $sdc($mode)} sdc_error]
    }
    set_propagated_clock [all_clocks]

    set warnings [regexp -all -line -inline {^\s*(?:\[WARNING|\[ERROR|Warning|Error).*$} $sdc_text]
    if {$sdc_failed} {
        lappend warnings "read_sdc stopped: [lindex [split $sdc_error \n] 0]"
    }
    puts "SESSION sdc_warnings [llength $warnings]"
    foreach warning [lrange $warnings 0 2] {
        puts "SESSION sdc_warning [string trim $warning]"
    }

    # Unconstrained endpoints
    # Input ports start paths and end none. The timer also lists those that
    # drive nothing (the reserved sideband bits), so ports are counted only
    # as outputs.
    proc listed_names {report} {
        lmap line [regexp -all -line -inline {^\s+\S.*$} $report] { string trim $line }
    }
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    set endpoints [listed_names $report]

    # In scan shift the SRAM clock gates are held off through scan_en, so
    # the SRAMs and the registers that capture only their outputs are not
    # timed in that mode. Such an endpoint is held, and counted apart, when
    # its own clock is constant, or when no data reaches it and every path
    # into it starts at a held SRAM or a constant.
    array set held {}
    if {$mode eq "shift"} {
        with_output_to_variable report {check_setup -verbose -no_clock}
        foreach name [listed_names $report] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            with_output_to_variable value {report_constant $pin}
            if {[lindex $value 1] in {0 1}} {
                set held([get_full_name [get_cells -of_objects $pin]]) 1
            }
        }
    }

    set counted {}
    set held_endpoints 0
    set bounded_endpoints 0
    set unloaded_inputs 0
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set port [get_ports -quiet $name]
            if {$port ne "" && [get_property $port direction] eq "input"} {
                incr unloaded_inputs
            } else {
                lappend counted $name
            }
            continue
        }
        if {[info exists held([get_full_name [get_cells -of_objects $pin]])]} {
            incr held_endpoints
            continue
        }
        set timed 0
        foreach edge {rise fall} {
            if {![regexp -nocase {inf} [get_property $pin arrival_max_$edge]]} {
                set timed 1
            }
        }
        set sources 0
        if {!$timed && [array size held]} {
            foreach start [get_fanin -to $pin -startpoints_only] {
                with_output_to_variable value {report_constant $start}
                set source_held [expr {[lindex $value 1] in {0 1}}]
                if {[regexp {^(.*)/[^/]+$} [get_full_name $start] -> instance] && [info exists held($instance)]} {
                    set source_held 1
                }
                if {!$source_held} {
                    set sources 0
                    break
                }
                incr sources
            }
        }
        if {$sources} {
            incr held_endpoints
            continue
        }

        # An endpoint that only a path delay bounds, as the first stage of the
        # reset synchronizer is, counts as timed when a bounded path ends there.
        if {[llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
            incr bounded_endpoints
            continue
        }
        lappend counted $name
    }
    puts "SESSION unconstrained [llength $counted]"
    puts "SESSION unconstrained_first [lindex $counted 0]"
    puts "SESSION held [array size held] $held_endpoints"
    puts "SESSION unloaded_inputs $unloaded_inputs"
    puts "SESSION bounded $bounded_endpoints"

    # Slack, in ps
    foreach {side option} {setup -max hold -min} {
        puts "SESSION $side [worst_slack $option] [total_negative_slack $option]"
    }
    puts "SESSION done"
    exit 0
}

# ============================================================================
# Results
# ============================================================================
# A row of signoff/pending is a key and its reason.
array set pending_reason {}
if {[file exists $pending]} {
    set file [open $pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key reason]} {
            set pending_reason($key) $reason
        }
    }
    close $file
}

# A failure of an item with a waiver key is open when signoff/pending lists
# that key. Any other failure stands.
array set result {}
set failed {}
set open {}
proc judge {item faults figure detail {waiver ""}} {
    global result failed open pending_reason
    set status PASS
    if {$faults} {
        if {$waiver ne "" && [info exists pending_reason($waiver)]} {
            set status OPEN
            append detail ", listed in pending as $waiver ($pending_reason($waiver))"
            lappend open $item
        } else {
            set status FAIL
            lappend failed $item
        }
    }
    set result($item) "ROUTE $item $status $figure [string map {\\ {}} $detail]"
}

# An item that cannot be measured fails, whatever stopped it.
proc measure {item body} {
    if {[catch {uplevel 1 $body} error]} {
        global result failed
        set result($item) "ROUTE $item FAIL - not measured: [lindex [split $error \n] 0]"
        lappend failed $item
    }
}

proc plural {count noun} {
    expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc count_matches {path pattern} {
    set file [open $path]
    set count [regexp -all -line -- $pattern [read $file]]
    close $file
    return $count
}

file mkdir $route_dir
read_db $stage_db
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# ============================================================================
# Macros and placement
# ============================================================================
measure placement {
    set core   [$block getCoreArea]
    set grid   [expr {max(1, [$tech getManufacturingGrid])}]
    set halo   [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
    set count  [setting MACRO_COUNT 36]
    set faults {}

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != $count} {
        lappend faults "[llength $macros] SRAMs instead of $count"
    }

    # Status, orientation against the LEF symmetry, core and grid
    foreach inst $macros {
        set name   [$inst getName]
        set master [$inst getMaster]
        set box    [$inst getBBox]
        set orient [$inst getOrient]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        set legal [expr {$orient eq "R0"
                         || ($orient eq "MX" && [$master getSymmetryX])
                         || ($orient eq "MY" && [$master getSymmetryY])
                         || ($orient eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])}]
        if {!$legal} {
            lappend faults "$name in $orient"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$edge % $grid} {
                lappend faults "$name off the manufacturing grid"
                break
            }
        }
    }

    # Overlaps and halos. Macros that abut are legal, as the hash bank
    # columns stand back to back. Any other gap must clear the halo.
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set a [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set b [[lindex $macros $second] getBBox]
            set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
            set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
            set pair "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
            if {$gap_x < 0 && $gap_y < 0} {
                lappend faults "$pair overlap"
            } elseif {max($gap_x, $gap_y) > 0 && $gap_x < $halo && $gap_y < $halo} {
                lappend faults "$pair inside the halo"
            }
        }
    }

    # Standard cells
    set report [file join $route_dir placement.rpt]
    file delete $report
    set cells_failed [catch {check_placement -verbose -report_file_name $report}]
    set cell_faults 0
    if {[file exists $report]} {
        set cell_faults [count_matches $report {"sources"}]
    }
    if {$cells_failed} {
        set cell_faults [expr {max(1, $cell_faults)}]
    }

    set detail "[plural [llength $macros] SRAM] with [plural [llength $faults] fault],\
                [plural $cell_faults {cell placement fault}]"
    if {[llength $faults]} {
        append detail " ([lindex $faults 0])"
    }
    set total [expr {[llength $faults] + $cell_faults}]
    judge placement $total $total $detail
}

# ============================================================================
# Supply
# ============================================================================
measure supply {
    set pins   0
    set faults {}
    foreach inst [$block getInsts] {
        set power  0
        set ground 0
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER   { set rail VDD; incr power }
                GROUND  { set rail VSS; incr ground }
                default { continue }
            }
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $rail} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {!$power || !$ground} {
            lappend faults "[$inst getName] without a supply pin"
        }
    }

    # Grid connectivity
    set grid_faults 0
    set grids {}
    foreach net {VDD VSS} {
        set report [file join $route_dir power_grid_$net.rpt]
        file delete $report
        if {[catch {check_power_grid -net $net -error_file $report} connected] || $connected ne "1"} {
            set shapes 1
            if {[file exists $report]} {
                set shapes [expr {max(1, [count_matches $report {^violation type}])}]
            }
            incr grid_faults $shapes
            lappend grids "$net $shapes unconnected"
        } else {
            lappend grids "$net connected"
        }
    }

    set detail "[plural $pins {supply pin}], [llength $faults] off VDD/VSS, grid [join $grids {, }]"
    if {[llength $faults]} {
        append detail " ([lindex $faults 0])"
    }
    set total [expr {[llength $faults] + $grid_faults}]
    judge supply $total $total $detail
}

# ============================================================================
# Routing
# ============================================================================
measure unrouted {
    set nets     0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr nets
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }

    # Wires that leave pins apart
    with_output_to_variable report {set routed [design_is_routed -verbose]}
    array set open_net {}
    foreach {match name} [regexp -all -inline {Net (\S+)} $report] {
        if {$name ni $unrouted} {
            set open_net($name) 1
        }
    }
    set opens [array size open_net]
    if {!$routed && !$opens && ![llength $unrouted]} {
        set opens 1
    }

    set detail "[plural $nets net] of two or more pins, [llength $unrouted] without wire, $opens open"
    if {[llength $unrouted]} {
        append detail " ([lindex $unrouted 0])"
    }
    set total [expr {[llength $unrouted] + $opens}]
    judge unrouted $total $total $detail
}

measure drc {
    # The router's report, and the ECO's where it routed again
    set count 0
    set violations {}
    foreach report $drc_report {
        if {![file exists $report]} {
            error "no DRC report $report"
        }
        set file [open $report]
        set text [read $file]
        close $file

        # A report with text but no violation in it is not understood
        set found [regexp -all -line -inline {^\s*violation type:.*$} $text]
        if {![llength $found] && [string trim $text] ne ""} {
            error "no violation found in the text of $report"
        }
        incr count [llength $found]
        lappend violations {*}$found
    }
    set detail "[plural $count violation] in [join [lmap report $drc_report {file tail $report}] {, }]"
    if {$count} {
        append detail " ([string trim [lindex $violations 0]])"
    }
    judge drc $count $count $detail $design:drc
}

# ============================================================================
# Timing sessions
# ============================================================================
# The make include gives the command that runs a script in batch.
set session_command $::env(SESSION_CMD)
foreach corner $corners {
    foreach mode $modes {
        set log [file join $route_dir timing_${corner}_$mode.log]
        set ::env(ROUTE_SESSION) [list $corner $mode]
        set crashed [catch {exec {*}$session_command $script >& $log}]
        unset ::env(ROUTE_SESSION)

        set text ""
        if {[file exists $log]} {
            set file [open $log]
            set text [read $file]
            close $file
        }
        set values [dict create]
        foreach {line key value} [regexp -all -line -inline {^SESSION (\S+) ?(.*)$} $text] {
            dict lappend values $key $value
        }
        if {$crashed || ![dict exists $values done]} {
            set values [dict create broken "session $corner $mode did not finish, see [file tail $log]"]
        }
        set session($corner,$mode) $values
    }
}

proc session_value {corner mode key} {
    set values $::session($corner,$mode)
    if {[dict exists $values broken]} {
        error [dict get $values broken]
    }
    lindex [dict get $values $key] 0
}

measure unconstrained {
    set total 0
    set parts {}
    set first ""
    foreach mode $modes {
        set count 0
        foreach corner $corners {
            set count [expr {max($count, [session_value $corner $mode unconstrained])}]
        }
        incr total $count
        lappend parts "$mode $count"
        lassign [session_value slow $mode held] registers endpoints
        if {$endpoints} {
            lappend parts "[plural $endpoints {endpoint}] of $mode held behind [plural $registers {stopped clock}]"
        }
        set bounded [session_value slow $mode bounded]
        if {$bounded} {
            lappend parts "[plural $bounded {endpoint}] of $mode bounded by a path delay only"
        }
        if {$count && $first eq ""} {
            set first [session_value slow $mode unconstrained_first]
        }
    }
    set unloaded [session_value slow func unloaded_inputs]
    if {$unloaded} {
        lappend parts "[plural $unloaded {unloaded input}] left out"
    }
    set detail [join $parts {, }]
    if {$first ne ""} {
        append detail ", first $first"
    }
    judge unconstrained $total $total $detail
}

measure unmatched {
    set total 0
    set parts {}
    set first ""
    foreach mode $modes {
        set count 0
        foreach corner $corners {
            set count [expr {max($count, [session_value $corner $mode sdc_warnings])}]
        }
        incr total $count
        lappend parts "$mode $count"
        if {$count && $first eq ""} {
            set first [session_value slow $mode sdc_warning]
        }
    }
    set detail "warnings reading the constraints: [join $parts {, }]"
    if {$first ne ""} {
        append detail " ($first)"
    }
    judge unmatched $total $total $detail
}

# Setup at the slow corner and hold at the fast one. A mode without a timed
# path has no finite slack and fails.
measure slack {
    set worst ""
    set parts {}
    foreach {side corner} {setup slow hold fast} {
        foreach mode $modes {
            lassign [session_value $corner $mode $side] wns tns
            if {![string is double -strict $wns] || abs($wns) > 1e9} {
                error "no timed $side path in $mode at $corner"
            }
            lappend parts [format "%s %s %s %.1f ps (TNS %.1f)" $side $corner $mode $wns $tns]
            if {$worst eq "" || $wns < $worst} {
                set worst $wns
            }
        }
    }
    judge slack [expr {$worst < 0}] [format %.1f $worst] [join $parts {, }] $design:slack
}

# ============================================================================
# Verdict
# ============================================================================
set order {unconstrained unmatched placement supply unrouted drc slack}
set failures {}
foreach item $order {
    puts $result($item)
    if {$item in $failed} {
        lappend failures $item
    }
}
if {[llength $failures]} {
    puts "CHECK route FAIL [join $failures ,]"
    exit 1
}
set note [expr {[llength $open] ? "open [join $open ,]" : "all met"}]
puts "CHECK route PASS [llength $order] items, $note"
