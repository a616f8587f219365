unset_path_exceptions -to [get_ports {evt_data[*] evt_valid}]

# The antenna repair follows in a session of its own (grt_antennas.tcl).
