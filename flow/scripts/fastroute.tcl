# global route capacity
# Metal2 is kept sparse because the detailed router spends most of its time
# there, and Metal3 a little less than half as much. The first global route
# has to end without overflow, since each incremental route after it stops
# on congestion (GRT-0116) or keeps maze routing (runs 20 and 21). Run 21's
# tree ended with one gcell over on Metal3 at a derating of 0.5 and with
# none at 0.45 (trial 21b, 538 s); the incremental route after the stage's
# repair_design was still running after 14 minutes in that trial.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
