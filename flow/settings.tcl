# FLOORPLAN
# The outline was fixed at RTL freeze from the 48% starting utilization, so
# later RTL changes move the utilization and not the die.
set core_utilization 0.48
set core_aspect_ratio 1.5    ;# height over width, long edge west
set core_margin 2.16         ;# 8 rows, and 40 sites
set die_width 174.96
set die_height 259.20

# PINS
set pin_layer_west_east M4
set pin_layer_south M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
