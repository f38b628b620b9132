# SCAN OUTPUTS
# In release 2.0 the scan outputs follow the chain ends in function too. Only their delay through the
# die is bounded there, and their hold side is checked in the shift mode. Release 2.1 holds the pads
# low in function, so these lines would match no path and are left out of its constraints.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
