source flow/settings.tcl
set max_routing_layer M8
