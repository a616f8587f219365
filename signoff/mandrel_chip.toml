include = ["signoff/mandrel_chip.limits.toml", "signoff/mandrel_chip.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/mandrel_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.gds"

# Up to release 1.5 the acknowledge is the synchronised request itself;
# release 1.6 lists its own (signoff/mandrel_chip_eco4.toml).
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_capture.u_pipe_req_sync.q"]
reason = "pipeline reset acknowledge, the synchronised request, back into core_clk"
