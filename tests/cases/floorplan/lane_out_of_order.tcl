place_pin -pin_name {rx_upd_grad[3]} -layer M4 -location {0.12 20.172} -pin_size {0.24 0.024} -force_to_die_boundary
