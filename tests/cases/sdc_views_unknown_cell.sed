s/get_cells {u_ring_station\.read_index_reg\[1\]}/get_cells {u_ring_station.read_index_unknown[1]}/
