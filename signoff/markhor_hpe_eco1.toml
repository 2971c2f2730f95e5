# MARKHOR-HPE after ECO 1 on the released database (eco/)
include = ["signoff/markhor_hpe.limits.toml", "signoff/markhor_hpe.project.toml"]
design = "$work/eco1/design.json"
patience = 4

[vars]
work = "build/markhor_hpe"

[files]
synth = "$work/results/asap7/markhor_hpe/eco1/1_2_yosys.v"
odb = "$work/results/asap7/markhor_hpe/eco1/6_final.odb"
gds = "$work/results/asap7/markhor_hpe/eco1/6_final.gds"

# The except list holds the 142 cells of the old cones that the ECO leaves
# without a load and removes, as eco/eco1_route.tcl lists them in
# reports/asap7/markhor_hpe/eco1/eco1_cells.txt. Filler cells under the new
# cells are given up too, and the frozen check reported none of them.
[frozen]
start = "$work/results/asap7/markhor_hpe/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
    "place8046", "place8047", "_57934_", "_57935_", "_57936_", "_57937_", "_57938_",
    "_57939_", "_57940_", "_57941_", "_57942_", "_57943_", "_57944_", "_57945_",
    "_57946_", "_57950_", "_57951_", "_57952_", "_57954_", "_57955_", "_57959_",
    "_57961_", "_57962_", "_57963_", "_57964_", "_57965_", "_57966_", "_57967_",
    "_57968_", "_57970_", "_57971_", "_57973_", "_57974_", "_57975_", "_57976_",
    "_57977_", "_57979_", "_57980_", "_57981_", "_57982_", "_57983_", "_57985_",
    "_57986_", "_57987_", "_57989_", "_57990_", "_57991_", "_57992_", "_57993_",
    "_57995_", "_57996_", "_57997_", "_57998_", "_57999_", "_58000_", "_58002_",
    "_58003_", "_58004_", "_58005_", "_58006_", "_58007_", "_58010_", "_58011_",
    "_58012_", "_58013_", "_58014_", "_58015_", "_58016_", "_58017_", "_58018_",
    "_58019_", "_58020_", "_58021_", "_58022_", "_58023_", "_58024_", "_58026_",
    "_58027_", "_58028_", "_58029_", "_58030_", "_58031_", "_58032_", "_58033_",
    "_58034_", "_58035_", "_58036_", "_58037_", "_58038_", "_58039_", "_58040_",
    "_58041_", "_58042_", "_58043_", "_58044_", "_58045_", "_58046_", "_58047_",
    "_58048_", "_58049_", "_58050_", "_58051_", "_58052_", "_58053_", "_58054_",
    "_58055_", "_58056_", "_58057_", "_58058_", "_67229_", "_67230_", "_67231_",
    "_67232_", "_67233_", "_67234_", "_67235_", "_67236_", "_67242_", "_67243_",
    "_67244_", "_67245_", "_67246_", "_67247_", "_67248_", "_67249_", "_67251_",
    "_67252_", "_67253_", "_67254_", "_67255_", "_67385_", "_67386_", "_67387_",
    "_67388_", "_67389_", "_67390_", "_67391_", "_67392_", "_67393_", "_67394_",
    "_67395_", "_67396_"
]
reason = "a functional change made on the released database, which the top has already placed; the excepted cells are the old logic that the new cones replace"

# The fix needs 181 cells from the new netlist. The rest of the margin is for
# hold delay cells and repair buffers on the changed nets.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0
