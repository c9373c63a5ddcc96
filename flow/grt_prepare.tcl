# Global route: layer capacity and the repair margin of this stage

# The platform reserves 25% of every layer. The placed design overflowed M2, M4 and M6
# by a few tracks in the band between the macro rows, while the average use was 33%,
# so the reserve is cut above M2, where the router's pin access needs no room.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10

# Setup repair at this stage keeps a margin for the clock raise, smaller than at the
# tree because the routed parasitics still move the slack by some picoseconds.
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
