place_pin -pin_name {cfg_addr[0]} -layer M4 -location {0.12 120.012} -pin_size {0.24 0.024} -force_to_die_boundary
