source flow/setup.tcl

# A global route of the placed design, for its overflow only; nothing is
# written back. Ten rounds of rip-up show what the floorplan leaves over.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $flow_build/reports/congestion.rpt -verbose
