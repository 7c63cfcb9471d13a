# A bound on a port that the design lacks
set_max_delay 1000 -from [get_ports adcc_rst_n]
