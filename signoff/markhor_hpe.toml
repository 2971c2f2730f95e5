# MARKHOR-HPE hop engine, flat on ASAP7
include = ["signoff/markhor_hpe.limits.toml", "signoff/markhor_hpe.project.toml"]
design = "design.json"
# A flat run of 40,000 cells with two modes takes hours, and the stock time-outs are set for small blocks.
patience = 4

# The build folder, for example -D work=build/be-a for a scratch run
[vars]
work = "build/markhor_hpe"

[files]
synth = "$work/results/asap7/markhor_hpe/base/1_2_yosys.v"
odb = "$work/results/asap7/markhor_hpe/base/6_final.odb"
gds = "$work/results/asap7/markhor_hpe/base/6_final.gds"

