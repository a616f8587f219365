include = ["signoff/mandrel_chip.limits.toml", "signoff/mandrel_chip.common.toml"]
name = "mandrel_chip-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/results/ihp-sg13g2/mandrel_chip/base/1_2_yosys.v"
odb = "build/eco1/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
gds = "build/eco1/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.gds"

# release 1.2's routed chip
[frozen]
start = "build/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "The scale enable is an ECO on release 1.2's final database. New cells go into free rows and new flops onto existing leaves of the core tree, so no start cell moves and the pins, outline, ports and clock tree stay as released."
# The new flops, from the ECO's own list (eco_frozen_except.txt), join the
# clock tree. No released logic cell is removed; fill cells that give way to
# the new cells are not counted by the check.
except = [
  "u_core.u_control_registers.scale_enable[0]$_DFFE_PN1P_",
  "u_core.u_control_registers.scale_enable[1]$_DFFE_PN1P_",
  "u_core.u_control_registers.scale_enable[2]$_DFFE_PN1P_",
  "u_core.u_control_registers.scale_enable[3]$_DFFE_PN1P_",
  "u_core.u_noise_normalizer.score_enable[0]$_DFFE_PN1P_",
  "u_core.u_noise_normalizer.score_enable[1]$_DFFE_PN1P_",
  "u_core.u_noise_normalizer.score_enable[2]$_DFFE_PN1P_",
  "u_core.u_noise_normalizer.score_enable[3]$_DFFE_PN1P_",
]

# ECO size
[[goal]]
figure = "cells_moved"
max = 0

# The functional ECO adds 99 cells (8 flops, 39 cone cells, 32 score masks
# and 20 read-back gates) and changes about 180 nets, 99 of them new. The
# bounds are twice that.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 360

# Up to release 1.5 the acknowledge is the synchronised request itself;
# release 1.6 lists its own (signoff/mandrel_chip_eco4.toml).
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_capture.u_pipe_req_sync.q"]
reason = "pipeline reset acknowledge, the synchronised request, back into core_clk"
