include = ["signoff/mandrel_chip.limits.toml", "signoff/mandrel_chip.common.toml"]
name = "mandrel_chip-eco4"
design = "build/eco4/design.json"

[files]
synth = "build/eco4/synth/results/ihp-sg13g2/mandrel_chip/base/1_2_yosys.v"
odb = "build/eco4/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
gds = "build/eco4/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.gds"

# release 1.5's routed chip
[frozen]
start = "build/eco3/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "The pipeline-reset acknowledge is a metal-only fix on release 1.5's final database. One spare scan flop is taken off its ties: its clock pin joins a leaf net of the pix_clk tree, its reset the pixel domain's reset, its scan pins a chain, and its output becomes the acknowledge. Every cell, fill included, keeps its master and place, and the pins, outline and ports stay as released. The clock tree keeps every cell and place and gains that flop as a sink, which except names."
except = ["spare_c18_sdfrbp_1_1"]

# The new flop's output is the acknowledge that crosses back into core_clk.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_capture.pipe_ack_reg"]
reason = "pipeline reset acknowledge, taken one pix_clk edge after the synchronised request, once the write pointer is 0, back into core_clk"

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

# The metal stage rewires 10 released nets and makes one. Run 42, a clean
# build, counted the 10 rewired nets as routed again and no neighbour. The
# bound is twice the fix's 11 nets, for a rebuilt release 1.5 whose router
# takes up released nets beside the rewired pins, as it took 18 on release
# 1.5's fix.
[[goal]]
figure = "nets_rerouted"
max = 22
