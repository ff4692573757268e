# ============================================================================
# metal_eco_route.tcl  Route changed nets around held wiring
# ============================================================================
# The router moves neighbours and clock trunks even when their wires are
# FIXED, and a routed database read from the .odb crashes in this step. The
# session therefore starts from the patched DEF, and every net that is not
# changed is held as special wiring, which the router only avoids. Only the
# changed nets' wiring is taken from this session.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set stream  [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $stream]] "\n"]
close $stream
foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
        error "ECO route: changed net $name is not in the patched layout"
    }
}

# ============================================================================
# Held nets
# ============================================================================
# Each wire shape keeps its rectangle, end extensions included, and each via
# keeps its origin, which is the shape's corner less the via's own offset.
set shape  [odb::dbShape]
set shapes 0
set held   0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set walk  [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts [format "ECO route: %d nets held as special wiring, %d shapes" $held $shapes]

# ============================================================================
# Changed nets
# ============================================================================
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The new wires keep twice the spacing from their neighbours, so that the
# coupling they add to nets that did not change stays small.
create_ndr -name eco_spacing -spacing *2
foreach name $changed {
    assign_ndr -ndr eco_spacing -net $name
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Every changed net with two or more pins must now carry wiring.
set open {}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open $name
    }
}
if {[llength $open]} {
    error "ECO route: nets left without wiring: $open"
}

# The rule served the router alone, and the spliced layout does not hold it
foreach name $changed {
    [$block findNet $name] setNonDefaultRule NULL
}
write_def $::env(ECO_ROUTED_DEF)
