include = ["signoff/mandrel_chip.limits.toml", "signoff/mandrel_chip.common.toml"]
name = "mandrel_chip-eco3"
design = "build/eco3/design.json"

[files]
synth = "build/eco3/synth/results/ihp-sg13g2/mandrel_chip/base/1_2_yosys.v"
odb = "build/eco3/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
gds = "build/eco3/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.gds"

# release 1.4's routed chip
[frozen]
start = "build/eco2/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "The saturating counters are a metal-only fix on release 1.4's final database. Spare cells of that database are taken off their ties onto functional nets and a few released input pins move onto the new nets, with Metal1 to Metal5 and vias only. Every cell, fill included, keeps its master and place, and the pins, outline, ports and clock tree stay as released. No spare flop is used."

# ECO size
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The metal stage routes 96 nets anew: the 39 new nets of the spare outputs
# and 57 released ones (the nets that the spares read, the tie nets that
# lose a load and the nets whose loads move). Trial 40t's figure here is
# 114, since the router also took up released nets beside them. The bound
# leaves about a third over that, for a rebuilt release 1.4 whose router
# takes up other neighbours, and stays under twice the 96.
[[goal]]
figure = "nets_rerouted"
max = 150

# Up to release 1.5 the acknowledge is the synchronised request itself;
# release 1.6 lists its own (signoff/mandrel_chip_eco4.toml).
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_capture.u_pipe_req_sync.q"]
reason = "pipeline reset acknowledge, the synchronised request, back into core_clk"
