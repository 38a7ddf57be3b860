/PIN west_data_i\[5\]$/,/END west_data_i\[5\]/s/RECT  0 /RECT  0.1 /
