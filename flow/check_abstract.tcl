# ============================================================================
# check_abstract.tcl  LEF abstract routed to at a top
# ============================================================================
set top_dir    $::env(TOP_DIR)
set abstract   $::env(ABSTRACT_LEF)
set margin     $::env(TOP_MARGIN_UM)
set design     $::env(DESIGN_NAME)
set drc_report [file join $top_dir drc.rpt]

file mkdir $top_dir
file delete -force $drc_report [file join $top_dir top.odb]

# Every count that cannot be taken stays "-", and the check then fails.
# A step that stops is named on the summary line, and its message goes to
# the log.
array set count {pins - access - drc - covered - opens - supplies - buried -}
set faults {}

proc verdict {} {
    global count faults
    set figures "pins $count(pins) access $count(access) drc $count(drc) covered $count(covered) opens $count(opens)"
    append figures " supplies $count(supplies) buried $count(buried)"
    foreach name {access drc covered opens supplies buried} {
        if {$count($name) eq "-"} {
            lappend faults "$name not counted"
        }
    }
    if {$count(pins) in {- 0}} {
        lappend faults "no signal pin read"
    } elseif {$count(access) ne "-" && $count(access) < $count(pins)} {
        lappend faults "[expr {$count(pins) - $count(access)}] pins without access"
    }
    if {$count(drc) ni {- 0}} {
        lappend faults "router DRC violations"
    }
    if {$count(covered) ni {- 0}} {
        lappend faults "wires over obstructions"
    }
    if {$count(opens) ni {- 0}} {
        lappend faults "open nets"
    }
    if {$count(supplies) in {- 0}} {
        lappend faults "no supply pin read"
    }
    if {$count(buried) ni {- 0}} {
        lappend faults "supply shapes under obstructions"
    }
    if {[llength $faults]} {
        puts "CHECK abstract FAIL $figures ([join $faults {; }])"
        exit 1
    }
    puts "CHECK abstract PASS $figures"
    exit 0
}

proc stop {message} {
    lappend ::faults $message
    verdict
}

# ============================================================================
# Libraries
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $abstract

set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    stop "no macro $design in $abstract"
}
set dbu    [$tech getDbUnitsPerMicron]

# ============================================================================
# Top block
# ============================================================================
set chip       [odb::dbChip_create $db]
set block      [odb::dbBlock_create $chip top]
set offset     [expr {round($margin * $dbu)}]
set width      [$master getWidth]
set height     [$master getHeight]
set die_width  [expr {$width + 2 * $offset}]
set die_height [expr {$height + 2 * $offset}]
$block setDieArea [odb::Rect 0 0 $die_width $die_height]

set inst [odb::dbInst_create $block $master $design]
$inst setOrient R0
$inst setLocation $offset $offset
$inst setPlacementStatus FIRM

# The router takes a pin under an obstruction of its own layer as reachable,
# although the block may have metal there. The abstract's obstructions are
# therefore kept in top coordinates, and a pin counts as accessible only
# with an access point outside them, and a wire over one counts as a fault.
array set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend blocked([$layer getName]) [list [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
                                            [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
}

proc inside_obstruction {layer x y} {
    if {![info exists ::blocked($layer)]} {
        return 0
    }
    foreach box $::blocked($layer) {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

proc over_obstruction {layer x1 y1 x2 y2} {
    if {![info exists ::blocked($layer)]} {
        return 0
    }
    foreach box $::blocked($layer) {
        lassign $box bx1 by1 bx2 by2
        if {min($x2, $bx2) > max($x1, $bx1) && min($y2, $by2) > max($y1, $by1)} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Supply pins
# ============================================================================
# The top connects to the supply shapes from its own layers, so none may
# lie under an obstruction of its layer.
set count(supplies) 0
set count(buried) 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    incr count(supplies)
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} continue
            if {[over_obstruction [$layer getName] [expr {[$shape xMin] + $offset}] [expr {[$shape yMin] + $offset}] \
                                                   [expr {[$shape xMax] + $offset}] [expr {[$shape yMax] + $offset}]]} {
                incr count(buried)
            }
        }
    }
}

# ============================================================================
# Ports facing the block pins
# ============================================================================
# Each signal pin of the block gets a net and a port of its own name. A
# port shape lies on the die edge across the margin from the nearest block
# edge to its pin shape, on the same layer, so that the two face each other
# on one track.
set count(pins) 0
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name  [$mterm getName]
    set net   [odb::dbNet_create $block $name]
    $iterm connect $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    set bpin  [odb::dbBPin_create $bterm]

    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} continue
            set x1 [expr {[$shape xMin] + $offset}]
            set y1 [expr {[$shape yMin] + $offset}]
            set x2 [expr {[$shape xMax] + $offset}]
            set y2 [expr {[$shape yMax] + $offset}]
            set distance [dict create \
                west  [$shape xMin] \
                east  [expr {$width - [$shape xMax]}] \
                south [$shape yMin] \
                north [expr {$height - [$shape yMax]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
            switch $edge {
                west  { set x2 [expr {$x2 - $x1}]; set x1 0 }
                east  { set x1 [expr {$die_width - ($x2 - $x1)}]; set x2 $die_width }
                south { set y2 [expr {$y2 - $y1}]; set y1 0 }
                north { set y1 [expr {$die_height - ($y2 - $y1)}]; set y2 $die_height }
            }
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
            incr shapes
        }
    }
    if {!$shapes} {
        stop "pin $name has no shape on a metal layer"
    }
    $bpin setPlacementStatus FIRM
    incr count(pins)
}
if {!$count(pins)} {
    verdict
}

# ============================================================================
# Tracks and layers
# ============================================================================
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

# The block is placed a whole number of track steps from the die corner,
# so that its pins lie on the top's tracks.
foreach grid [$block getTrackGrids] {
    set steps {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend steps [lindex [$grid getGridPatternX $index] 2]
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend steps [lindex [$grid getGridPatternY $index] 2]
    }
    foreach step $steps {
        if {$offset % $step} {
            stop "margin $margin um is not a multiple of the [[$grid getTechLayer] getName] track step"
        }
    }
}

# ============================================================================
# Pin access
# ============================================================================
if {[catch {pin_access} message]} {
    puts "TOP pin access stopped: [lindex [split $message \n] 0]"
    lappend faults "pin access stopped"
}

# A pin access that stops keeps no access point in the database, so the
# count is then 0. Access points are kept in the block's coordinates.
set count(access) 0
set planar 0
set via 0
set under 0
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set usable 0
    foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        set x [expr {$x + $offset}]
        set y [expr {$y + $offset}]
        if {[inside_obstruction [[$point getLayer] getName] $x $y]} {
            incr under
        } else {
            set usable 1
        }
    }
    if {$usable} {
        incr count(access)
    }
    set ways {}
    foreach mpin [$mterm getMPins] {
        foreach points [$mpin getPinAccess] {
            foreach point $points {
                lappend ways {*}[$point getAccesses]
            }
        }
    }
    if {[lsearch -regexp $ways {EAST|WEST|NORTH|SOUTH}] >= 0} {
        incr planar
    }
    if {[lsearch -regexp $ways {UP|DOWN}] >= 0} {
        incr via
    }
}

# Pins reached in their own layer, and pins reached by a via from above or
# below, for the record
puts "TOP access planar $planar via $via, access points under an obstruction $under"

# ============================================================================
# Routing
# ============================================================================
if {[catch {global_route} message]} {
    puts "TOP global route stopped: [lindex [split $message \n] 0]"
    lappend faults "global route stopped"
}
if {[catch {detailed_route -output_drc $drc_report} message]} {
    puts "TOP detailed route stopped: [lindex [split $message \n] 0]"
    lappend faults "detailed route stopped"
}

# A case of the check may spoil the routed top here.
if {[info exists ::env(TOP_EDIT)]} {
    source $::env(TOP_EDIT)
}
write_db [file join $top_dir top.odb]

# ============================================================================
# Router violations
# ============================================================================
# Each violation takes three lines: its type, the objects and the box.
if {![file exists $drc_report]} {
    stop "no router violation report"
}
set channel [open $drc_report]
set lines   [split [read -nonewline $channel] \n]
close $channel
set patterns {
    {^violation type: \S}
    {^\s+srcs: }
    {^\s+bbox = \( *[-0-9.]+, *[-0-9.]+ *\) - \( *[-0-9.]+, *[-0-9.]+ *\) on Layer \S+$}
}
set violations 0
set position 0
foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![regexp -- [lindex $patterns $position] $line]} {
        stop "cannot read the line '$line' of [file tail $drc_report]"
    }
    if {$position == 0} {
        incr violations
    }
    set position [expr {($position + 1) % 3}]
}
if {$position} {
    stop "[file tail $drc_report] ends within a violation"
}
set count(drc) $violations

# ============================================================================
# Wires over obstructions
# ============================================================================
set covered 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set over 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            # A via counts on both of its metal layers, with its whole box.
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                if {[over_obstruction [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    set over 1
                }
            }
            continue
        }
        if {[over_obstruction [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set over 1
        }
    }
    incr covered $over
}
set count(covered) $covered

# ============================================================================
# Open nets
# ============================================================================
# A net is open when it has no wire, or when the database's own check finds
# it unrouted or finds a pin that its wire does not reach.
array set open {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
        set open([$net getName]) 1
    }
}
with_output_to_variable report {set routed [design_is_routed -verbose]}
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {\mNet (\S+)} $line -> name]} {
        stop "cannot read the line '[string trim $line]' of the routing check"
    }
    set open($name) 1
}
if {!$routed && ![array size open]} {
    stop "the routing check finds the top unrouted and names no net"
}
set count(opens) [array size open]

verdict
