# ============================================================================
# check_pin_order.tcl  Pin sides and order of the LEF abstract
# ============================================================================
lassign $argv lef_file order_file

proc fail {message} {
    puts "CHECK pin_order FAIL $message"
    exit 1
}

# ============================================================================
# Expected order
# ============================================================================
if {[llength $argv] != 2} {
    fail "usage: check_pin_order.tcl LEF PIN_ORDER_TCL"
}
if {[catch {source $order_file} message]} {
    fail "cannot read $order_file: $message"
}
set edges {west north east south}
foreach edge $edges {
    if {![info exists pin_order($edge)]} {
        fail "$order_file gives no order for the $edge edge"
    }
    set expected($edge) {}
    foreach entry $pin_order($edge) {
        if {[llength $entry] == 1} {
            lappend expected($edge) $entry
        } elseif {[llength $entry] == 3 && [string is integer [lindex $entry 1]] && [string is integer [lindex $entry 2]]} {
            lassign $entry bus first last
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend expected($edge) "$bus\[$bit\]"
            }
        } else {
            fail "cannot read the entry '$entry' of the $edge edge"
        }
    }
    foreach name $expected($edge) {
        set edge_of($name) $edge
    }
}

# ============================================================================
# LEF pins
# ============================================================================
if {[catch {open $lef_file} channel]} {
    fail "cannot open $lef_file"
}
set width  ""
set height ""
set pin    ""
set layer  ""
set names  {}
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            if {[llength $words] < 4 || ![string is double [lindex $words 1]] || ![string is double [lindex $words 3]]} {
                fail "cannot read the line '$line'"
            }
            set width  [lindex $words 1]
            set height [lindex $words 3]
        }
        PIN {
            set pin [lindex $words 1]
            lappend names $pin
            set use($pin)   SIGNAL
            set rects($pin) {}
        }
        USE {
            if {$pin ne ""} {
                set use($pin) [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin eq ""} continue
            set box [lrange $words 1 4]
            if {[llength $box] != 4 || [lsearch -not [lmap value $box {string is double $value}] 1] >= 0} {
                fail "cannot read a shape of $pin: '$line'"
            }
            lappend rects($pin) [list $layer {*}$box]
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}
close $channel
if {$width eq ""} {
    fail "no SIZE in $lef_file"
}

# ============================================================================
# Sides and positions
# ============================================================================
# A signal pin lies on the edge that its shapes touch, at the middle of its
# first shape along that edge.
set tolerance 0.001
set supplies {}
foreach name $names {
    if {$use($name) in {POWER GROUND}} {
        lappend supplies "$name [lsort -unique [lmap rect $rects($name) {lindex $rect 0}]]"
        continue
    }
    if {![llength $rects($name)]} {
        fail "$name has no shape"
    }
    set sides {}
    foreach rect $rects($name) {
        lassign $rect layer x1 y1 x2 y2
        if {$x1 <= $tolerance}           { lappend sides west }
        if {$x2 >= $width - $tolerance}  { lappend sides east }
        if {$y1 <= $tolerance}           { lappend sides south }
        if {$y2 >= $height - $tolerance} { lappend sides north }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        fail "$name touches [expr {[llength $sides] ? [join $sides " and "] : "no edge"}]"
    }
    set side [lindex $sides 0]
    lassign [lindex $rects($name) 0] layer x1 y1 x2 y2
    set along [expr {$side in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
    lappend found($side) [list $name $along]
    set side_of($name) $side
    set layers($side,$layer) 1
}

# ============================================================================
# Comparison
# ============================================================================
set faults {}
foreach name [array names edge_of] {
    if {![info exists side_of($name)]} {
        lappend faults "$name missing"
    } elseif {$side_of($name) ne $edge_of($name)} {
        lappend faults "$name on the $side_of($name) edge, not the $edge_of($name)"
    }
}
foreach name [array names side_of] {
    if {![info exists edge_of($name)]} {
        lappend faults "$name is in no edge's order"
    }
}

set summary {}
foreach edge $edges {
    if {![info exists found($edge)]} {
        set found($edge) {}
    }
    set placed [lsort -real -index 1 $found($edge)]
    set order  {}
    set last   ""
    foreach entry $placed {
        lassign $entry name along
        if {$last ne "" && abs($along - [lindex $last 1]) < $tolerance} {
            lappend faults "[lindex $last 0] and $name share one position on the $edge edge"
        }
        set last $entry
        if {[info exists edge_of($name)] && $edge_of($name) eq $edge} {
            lappend order $name
        }
    }
    set wanted [lmap name $expected($edge) {expr {[info exists side_of($name)] && $side_of($name) eq $edge ? $name : [continue]}}]
    set wrong 0
    foreach have $order want $wanted {
        if {$have ne $want} {
            if {!$wrong} {
                lappend faults "$edge edge: $have where $want belongs"
            }
            incr wrong
        }
    }
    if {$wrong} {
        lappend faults "$edge edge: $wrong pins out of order"
    }
    set edge_layers [lsort [lmap key [array names layers $edge,*] {lindex [split $key ,] 1}]]
    lappend summary "$edge [llength $placed] on [join $edge_layers /]"
}

if {[llength $supplies] < 2} {
    lappend faults "supply pins found: [expr {[llength $supplies] ? [join $supplies ", "] : "none"}]"
}

foreach fault $faults {
    puts "  $fault"
}
if {[llength $faults]} {
    fail "[llength $faults] faults, first: [lindex $faults 0]"
}
puts "CHECK pin_order PASS [join $summary ", "], supplies [join $supplies ", "]"
