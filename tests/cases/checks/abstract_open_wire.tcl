# ============================================================================
# abstract_open_wire.tcl  Routed top with one wire cut short
# ============================================================================
# Sourced by the abstract check after routing. The wire of the first net
# on a west pin is replaced by one on the same track that stops 1 um short
# of the block.
set inst [$block findInst psw]
foreach net [$block getNets] {
    set bterm [lindex [$net getBTerms] 0]
    set box   [$bterm getBBox]
    if {[$box xMin] == 0 && [$net getWire] ne "NULL"} break
}
set pin_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
set track     [expr {([$box yMin] + [$box yMax]) / 2}]
set stop      [expr {[[$inst getBBox] xMin] - [$tech getDbUnitsPerMicron]}]

odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $pin_layer ROUTED
$encoder addPoint [expr {[$box xMax] / 2}] $track
$encoder addPoint $stop $track
$encoder end
puts "wire of [$net getName] stops 1 um short of the block"
