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


# Release 1.3 recovers power and area and keeps every margin of Release 1.2.
# Each bound comes from the sign-off of release_4 (Release 1.2), with the
# figure there beside it. The hold cells, the SLVT share and the clock figures
# are the project's own scripts (README, Release 1.3).
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.450   # 5% under Release 1.2's 9.947 mW (41.626 less 31.678 for the memories)

[[goal]]
figure = "cell_area_um2"
max = 6383.4  # Release 1.2: 6383.44

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0020  # Release 1.2: 0.002044

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0033  # Release 1.2: 0.003566

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0033  # Release 1.2: 0.003316

[[goal]]
figure = "bench_visits_per_cycle"
min = 1.0     # Release 1.2: 1.0

[[goal]]
figure = "bench_recirc_latency_cycles"
max = 8       # Release 1.2: 8

# recorded only, for the table of the release (Release 1.2: 1.837 mW at TT)
[[goal]]
figure = "leakage_power_mw"
