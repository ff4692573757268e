# ============================================================================
# route_layers.tcl  Global-route capacity held back by layer
# ============================================================================
# Set ahead of global routing only, since the placer reads these values too.
# With the platform's 0.25 on every layer, M6 carried 42% of its capacity and
# all of the overflow, in the bank-slice channels of the hash field, while M2
# carried 15%. M2 keeps the most in hand for pin access, and the upper layers,
# which hold only straps and long wires, give more.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
