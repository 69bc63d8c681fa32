# pins of lane, before the check bits
place_pin -pin_name {rd_data[0]} -layer M7 -location {4.304 1.440} -pin_size {0.032 0.576}
place_pin -pin_name {rd_data[1]} -layer M7 -location {4.304 4.320} -pin_size {0.032 0.576}
place_pin -pin_name {wr_data[0]} -layer M7 -location {4.304 7.200} -pin_size {0.032 0.576}
place_pin -pin_name {wr_data[1]} -layer M7 -location {4.304 10.080} -pin_size {0.032 0.576}
place_pin -pin_name lane_ready -layer M7 -location {1.424 4.320} -pin_size {0.032 0.576}
place_pin -pin_name bank_ready -layer M7 -location {1.424 7.200} -pin_size {0.032 0.576}
