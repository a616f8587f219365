# routing layers and capacity
# The global router keeps no layer adjustment in the database, so the
# settings of the floorplan are applied again.
source $::env(MANDREL_SCRIPTS)/fastroute.tcl

# incremental routes
# The stock stage ends each incremental route (after its repair_design,
# after its setup and hold repair, after power recovery) without
# -allow_congestion. Where overflow remains, the router then takes the nets
# through the congested gcells into further rounds of maze routing and
# stops the stage if any is left (GRT-0116, GRT-0232). On run 21's tree
# that ran on for 20 minutes and more after a repair that had moved a
# hundred cells, and 21a stopped on GRT-0116 after a first route with one
# gcell over. Every incremental route of this stage therefore allows
# congestion, as the first route does; what is left goes to the detailed
# router. The stage's congestion reports (congestion_post_*.rpt) list the
# gcells still over after each incremental route.
# The router keeps this setting, so the incremental routes inside
# repair_antennas run the same way.
if { [info commands ::mandrel_stock_global_route] eq "" } {
  rename ::global_route ::mandrel_stock_global_route
  proc ::global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0
         && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::mandrel_stock_global_route {*}$args]
  }
}

# The flow holds both corners in one session, where evt_clk's latency at its
# port mixes them. The event outputs stay out of this stage's repair, as
# after the tree, and the exception goes again in grt_finish.tcl.
set_false_path -to [get_ports {evt_data[*] evt_valid}]
