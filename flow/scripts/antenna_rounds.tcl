# antenna repair after detailed routing
# The rows were filled before routing, so the fill makes way for the diodes
# and comes back before the router mends the nets that changed.
proc antenna_rounds { route_args } {
  set rounds 0
  while { [check_antennas] > 0 && $rounds < $::env(ROUTE_ANTENNA_ROUNDS) } {
    remove_fillers
    # Layer changes come first, since every diode loads its net, and diodes
    # added after the last repair_design broke the slew and fanout limits in
    # runs 15 and 16. Diodes mend what the jumpers leave.
    if { $rounds == 0 } {
      repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 3 -jumper_only
    } else {
      repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -iterations 3
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    detailed_route {*}$route_args
    incr rounds
  }
}
