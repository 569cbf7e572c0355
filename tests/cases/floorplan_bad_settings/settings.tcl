# ----------------------------------------------------------------
# settings.tcl  -  flow settings off the floorplan targets
# ----------------------------------------------------------------

set max_routing_layer  TopMetal2
set start_utilisation  0.60
set macro_halo         10.0
set pin_layers         {Metal2 Metal4}
