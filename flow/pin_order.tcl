# ============================================================================
# pin_order.tcl  Port order along each edge of the die
# ============================================================================
# Each edge lists its ports from its lower end: south to north on the west
# and east edges, west to east on the north and south edges. A bus is given
# by its name and its first and last bit.

# Vertex input, beside the transform unit
set pin_order(west) {
    vertex_valid
    vertex_ready
    {vertex_side 0 15}
    {vertex_data 0 511}
}

# Index stream, to the binner, above the index SRAMs
set pin_order(north) {
    index_valid
    index_ready
    {index_data 0 127}
}

# Packed stream, to the memory write unit
set pin_order(east) {
    packed_valid
    packed_ready
    packed_header
    {packed_data 0 255}
}

# Clock, reset and scan, with clk at the centre of the edge
set pin_order(south) {
    {scan_in 0 15}
    scan_en
    clk
    rst_n
    {scan_out 0 15}
}
