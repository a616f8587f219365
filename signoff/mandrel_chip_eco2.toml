include = ["signoff/mandrel_chip.limits.toml", "signoff/mandrel_chip.common.toml"]
name = "mandrel_chip-eco2"
design = "build/eco1/design.json"

# The spare cells change no function, so the design and the synthesised
# netlist are release 1.3's.
[files]
synth = "build/eco1/synth/results/ihp-sg13g2/mandrel_chip/base/1_2_yosys.v"
odb = "build/eco2/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
gds = "build/eco2/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.gds"

# release 1.3's routed chip
[frozen]
start = "build/eco1/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree", "netlist"]
reason = "The spare cells are an ECO on release 1.3's final database. The clusters go into free sites and their inputs are tied in the cluster, so no start cell moves or changes, no released net gains a logic pin (the antenna repair may add diodes to a net that the router takes up), and the pins, outline, ports and clock tree stay as released. The spare cells and their tie nets, all named with the prefix spare_, are the only logic that it adds."
except = ["spare_*"]

# ECO size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The site list on release 1.3 holds 79 clusters of 22 cells (trial 39t,
# 1,738 cells). The bound is 80 clusters, since a rebuilt release 1.3 that
# differs in its wires can move the free sites and the cover by a cluster.
# Antenna diodes that the router's repair adds are not counted here.
[[goal]]
figure = "cells_added"
max = 1760

# Each cluster has six tie nets, so 480 at 80 clusters, and the bound is
# twice that, for the released nets that the router takes up and routes
# again beside the new pins (trial 39t: 915 nets, 474 of them tie nets).
[[goal]]
figure = "nets_rerouted"
max = 960

# Up to release 1.5 the acknowledge is the synchronised request itself;
# release 1.6 lists its own (signoff/mandrel_chip_eco4.toml).
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_capture.u_pipe_req_sync.q"]
reason = "pipeline reset acknowledge, the synchronised request, back into core_clk"
