# routing layers and capacity
# The global router keeps no layer adjustment in the database, so the
# settings of the floorplan are applied again.
source $::env(MANDREL_SCRIPTS)/fastroute.tcl

# The flow holds both corners in one session, where evt_clk's latency at its
# port mixes them. The event outputs stay out of this stage's repair, as
# after the tree, and the exception goes again in grt_finish.tcl.
set_false_path -to [get_ports {evt_data[*] evt_valid}]
