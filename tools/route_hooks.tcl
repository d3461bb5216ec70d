# Layer ranges for single nets. The router takes them by a command of its
# own, which the layout's scripts reach only through this proc.
proc route_nets_on_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top $nets
}

# nets that left the layer ranges given to them
proc report_layer_misses {} {
  report_net_routing -violators
}
