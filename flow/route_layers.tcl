# Routing layers and global-route capacity, for global routing and its trials

# Nothing routes above Metal5, and Metal1 carries only the cells' own pins
# and rails. Metal2 and Metal3 keep 80% of their tracks, the rest being
# left for pin access, and Metal4 and Metal5 keep 85%. At 70% on Metal2 and
# Metal3 the global route overflowed by 65 tracks round the west end of
# u_window3, and at 75% by 16 (run route-01). The wires between
# the fitter bands all pass the back-to-back window pair on Metal2 and
# Metal4, in the channels beside it, and the merge band's buses run on
# Metal3 along the south edge.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.15
