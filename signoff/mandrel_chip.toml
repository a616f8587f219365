include = ["signoff/mandrel_chip.limits.toml", "signoff/mandrel_chip.common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/mandrel_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mandrel_chip/base/6_final.gds"
