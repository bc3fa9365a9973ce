# routing capacity kept back on the lower layers, which the cell pins and
# rails crowd; Metal5 also carries the straps over the SRAMs
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
