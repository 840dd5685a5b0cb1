set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# A quarter of each layer is held back for detailed routing. M6 carries no supply straps in this grid, only the
# stacked vias from M5 to M8, and its overflow lay beside them at the SRAMs' read-data pins, on edges that still
# had free tracks, so it keeps more of its tracks.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
