# ============================================================================
# scan_order.tcl  Scan chain order by clock gate group
# ============================================================================
# Procedures shared by the stitch after placement and the one after the
# tree. Hooks are sourced inside procedures, so these work on arguments.

# Every cell with a scan input is a scan flop
proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1}
}

# The group of a flop is the first clock gate above it, found through the
# buffers and inverters of the tree, or the clock net at the port for the
# flops of the free tree. The leaf is the cell that drives its clock pin.
# Before the tree is built, leaf and group are the same.
proc clock_source {inst} {
    set net    [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [list [$net getName] [$net getName]]
    }
    set leaf [[$driver getInst] getName]
    set cell [$driver getInst]
    while {[single_input $cell]} {
        set input [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net   [$input getNet]
        set above [$net getFirstOutput]
        if {$above eq "NULL"} {
            return [list [$net getName] $leaf]
        }
        set cell [$above getInst]
    }
    list [$cell getName] $leaf
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean location of a list of {inst group leaf x y} records
proc mean_location {records} {
    set x 0.0
    set y 0.0
    foreach record $records {
        set x [expr {$x + [lindex $record 3]}]
        set y [expr {$y + [lindex $record 4]}]
    }
    list [expr {$x / [llength $records]}] [expr {$y / [llength $records]}]
}

# Visits the records from a start point, each time to the nearest one left,
# and returns them in that order with the last location.
proc nearest_walk {records x y} {
    set walk {}
    while {[llength $records]} {
        set best     0
        set distance Inf
        set index    0
        foreach record $records {
            set step [expr {abs([lindex $record 3] - $x) + abs([lindex $record 4] - $y)}]
            if {$step < $distance} {
                set distance $step
                set best     $index
            }
            incr index
        }
        set record  [lindex $records $best]
        set records [lreplace $records $best $best]
        lappend walk $record
        set x [lindex $record 3]
        set y [lindex $record 4]
    }
    list $walk $x $y
}

# ============================================================================
# Order
# ============================================================================
# The flops are sorted by the mean x of their group and cut into one stripe
# per chain, so that only groups on a cut are split. A chain runs north
# through the pieces of groups west of its stripe's middle and back south
# through the rest, so it starts and ends near the scan pins on the south
# edge. Within a group the leaf clusters and the flops of each cluster are
# taken nearest first. Returns the chains as lists of instances, with the
# given lengths.
proc scan_order {flops lengths} {
    set records {}
    set groups  [dict create]
    foreach inst $flops {
        lassign [clock_source $inst] group leaf
        lassign [centre $inst] x y
        set record [list $inst $group $leaf $x $y]
        lappend records $record
        dict lappend groups $group $record
    }
    set group_x [dict create]
    dict for {group members} $groups {
        dict set group_x $group [lindex [mean_location $members] 0]
    }
    set records [lsort -integer -index 3 $records]
    set records [lmap record $records { list [dict get $group_x [lindex $record 1]] $record }]
    set records [lmap pair [lsort -real -index 0 $records] { lindex $pair 1 }]

    set sequence {}
    set start    0
    foreach length $lengths {
        set stripe [lrange $records $start [expr {$start + $length - 1}]]
        incr start $length

        # Pieces of groups and the two legs
        set pieces [dict create]
        foreach record $stripe {
            dict lappend pieces [lindex $record 1] $record
        }
        set middle [lindex [lsort -integer [lmap record $stripe { lindex $record 3 }]] [expr {[llength $stripe] / 2}]]
        set north {}
        set south {}
        dict for {group members} $pieces {
            lassign [mean_location $members] x y
            if {$x < $middle} {
                lappend north [list $y $members]
            } else {
                lappend south [list $y $members]
            }
        }
        set legs [concat [lsort -real -index 0 $north] [lsort -real -decreasing -index 0 $south]]

        # Clusters, then flops, nearest first
        set x [lindex [lindex $stripe 0] 3]
        set y 0
        foreach leg $legs {
            set clusters [dict create]
            foreach record [lindex $leg 1] {
                dict lappend clusters [lindex $record 2] $record
            }
            set centres {}
            dict for {leaf members} $clusters {
                lappend centres [list $leaf "" "" {*}[mean_location $members]]
            }
            foreach cluster [lindex [nearest_walk $centres $x $y] 0] {
                lassign [nearest_walk [dict get $clusters [lindex $cluster 0]] $x $y] walk x y
                lappend sequence {*}[lmap record $walk { lindex $record 0 }]
            }
        }
    }

    # The first synchronizer stage must feed only the second in every mode,
    # so the second follows it, and the pair never ends a chain.
    set names  [lmap inst $sequence { $inst getName }]
    set first  [lsearch -glob $names u_sync.stage1*]
    set second [lsearch -glob $names u_sync.stage2*]
    if {$first >= 0 && $second >= 0} {
        set pair     [list [lindex $sequence $first] [lindex $sequence $second]]
        set sequence [lsearch -all -inline -not -exact $sequence [lindex $pair 1]]
        set first    [lsearch -exact $sequence [lindex $pair 0]]
        set sequence [linsert $sequence [expr {$first + 1}] [lindex $pair 1]]
        set end 0
        foreach length $lengths {
            incr end $length
            if {$first == $end - 1} {
                set sequence [lreplace $sequence $first [expr {$first + 1}]]
                set sequence [linsert $sequence [expr {$first - 1}] {*}$pair]
                break
            }
        }
    }

    set chains {}
    set start  0
    foreach length $lengths {
        lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $chains
}

# Links of the chains that join flops of different groups, and of different
# leaf cells
proc scan_crossings {chains} {
    set groups 0
    set leaves 0
    foreach chain $chains {
        set last {}
        foreach inst $chain {
            set source [clock_source $inst]
            if {[llength $last]} {
                incr groups [expr {[lindex $source 0] ne [lindex $last 0]}]
                incr leaves [expr {[lindex $source 1] ne [lindex $last 1]}]
            }
            set last $source
        }
    }
    list $groups $leaves
}
