# Before global routing: capacity left to detailed routing, by layer

# The platform leaves a quarter of every layer to detailed routing. This
# layout's overflow is on the horizontal layers in the band, where the read
# data run east, and every short edge keeps free tracks: with 878 tracks
# over that capacity, detailed routing still closed with no marker (run L2).
# M4 and M6 take 12% here; M2, which the cell pins crowd, and the vertical
# layers keep the platform's share.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.12
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.12
set_global_routing_layer_adjustment M7 0.25
