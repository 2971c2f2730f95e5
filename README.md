# MARKHOR-HPE hop engine

MARKHOR-HPE is the hop engine of one 100GbE port of a network path emulator.
Every clk_core cycle (937.5 MHz) it takes one packet descriptor, new from the
parser or returned by the calendar block, and performs one hop visit: it
looks up the flow's path and the hop's profile, state and current service
time, computes the departure, applies the queue limit, random loss, delay and
jitter, and hands the descriptor to the calendar with its due time. Four
generator lanes on the quarter clock sweep 2,048 on-off cross-traffic sources
and write each hop's service time. The block is flat on ASAP7, with 13 SRAM
macros, divided clocks of 2:1 and 4:1, and functional and scan shift modes.

![routed design](runs/routed.png)

The picture is the routed GDS of run `route_4` (M2 to M7, supply straps left
out). `runs/placed.png` shows the placement of run `place_1` by unit.

**Status: not signed off.** The RTL is frozen at commit `5c08d00` (see the
specification, section RTL freeze). `make signoff` has been run end to end
from a clean checkout of commit `c443e8d` (run `route_4`, 171 minutes). The
newest database, `route_5`, comes from the same placement through the flow of
`e52fbd8` run stage by stage, and the whole sign-off judged it in both modes
at SS, TT and FF (`signoff_5`, see `runs/route_5.rst`). What is left is
functional setup at SS (-30.1 ps at 24 endpoints of the state loop's C4
compare, whose capturing registers are clocked up to 60 ps before the
launching ones), hold at FF (-7.0 ps at one scan input), and, in the
project's clock report, the clk_core insertion delay (363.6 ps, limit 350)
and the clk_core/clk_qtr crossing skew (97.3 ps, limit 80). The clock delays and hold cells that would close the two
timing misses are chosen on the routed database, but their incremental
routing (`make eco-fix`) failed on `route_5`. Every open item stands in
`signoff/pending` with its figure and cause.

The block is flat, so its flat timing is its sign-off timing; the sign-off
times the whole layout in every mode and corner.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| visits per clk_core cycle, workload run | at least 1.0 | 1.0 | `signoff_4` (`c443e8d`) |
| recirculation input to calendar output | at most 10 cycles | 8 | `signoff_4` |
| setup slack at SS, placed, OCV and uncertainty in | within 5% of the period (-53 ps on clk_core) | -0.4 ps; -36.9 ps on the frozen RTL | `place_1` (`1543ebf`); `place_2`, the CI placement of `5c08d00` |
| setup slack, functional mode, SS / TT / FF, routed | not negative | -30.1 ps (24 endpoints) / +89.7 / +103.1 ps | `signoff_5` (`e52fbd8`) |
| hold slack, functional mode, SS / TT / FF | not negative | +8.5 / +2.2 / -7.0 ps (1 endpoint) | `signoff_5` |
| hold slack, shift mode, SS / TT / FF | not negative | +1.9 / +2.2 / -7.0 ps (1 endpoint) | `signoff_5` |
| slew | 0.32 ns | none over; worst 0.274 ns at SS, 0.194 ns at FF | `signoff_5` |
| clock slew at TT | 60 ps | 36.9 ps | `signoff_4` |
| insertion delay clk_core / clk_half / clk_qtr at SS | 350 / 420 / 420 ps | 363.6 / 398.6 / 410.5 ps | `route_5`, `scripts/clock_report.py` |
| skew within a domain, and at crossing flops, at SS | 80 ps | clk_core 78.2, clk_half 19.2, clk_qtr 30.4 ps; crossings to clk_half 75.2 and to clk_qtr 97.3 ps | `route_5`, `scripts/clock_report.py` |
| static IR drop per rail | 3% | 1.75% (12.2 mV), each memory at its budget | `signoff_5`, `scripts/macro_power.py` |
| power on the workload run | none | 40.5 mW at TT, 31.7 mW of it the memories (estimates) | `signoff_5` |
| SLVT share of cells | at most 25% | 10.9% | `route_5`, `scripts/vt_share.py` |
| utilization at the floorplan | 53% | 53.0% | `place_1` |
| DRC, LVS, routing | clean | pass | `signoff_5` |
| control outputs known after reset | none unknown | pass on the RTL, the synthesized netlist and the final netlist | `make xcheck`, `route_5` |
| scan chains shift end to end | eight chains | pass, 850 to 851 flops, 3 lockup latches | `route_5`, `scripts/scan_shift.py` |
| line and branch coverage of the RTL | 90% | 99.7% / 98.4% | `signoff_4` |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 90% / 95% | `signoff_4` |

Figures from the memories' power are estimates, since their Liberty energies
are placeholders. The sign-off reads copies of the memories' views without
those energies and counts each memory at the specification's full-rate budget
instead (3 mW for a 256x128, 2 mW for a 256x64 or 128x64).

## Building

The tools are the ones installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with Yosys and OpenROAD, Verilator, Icarus Verilog 13,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off and the judge of every check it makes.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow into `build/markhor_hpe/`, eight threads |
| `make grt` | global routing, then clock delays and hold repair on its parasitics, to judge a change before detailed routing |
| `make signoff` | the flow to GDS, then the whole `signoff run` and the project's checks; 171 minutes on eight threads from a clean checkout (`route_4`) |
| `make clock-report` | insertion delay and skew per clock and at crossing flops, every corner |
| `make check-flow`, `make check-floorplan` | the flow's own reports and the floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make xcheck`, `make scan-shift`, `make vt-share` | the project's four-state reset run, scan shift run and SLVT count |
| `make macro-power` | each memory's power against its budget and the IR drop, from the sign-off run |
| `make views VIEWS_RUN=NAME` | every hand-off view of the final database (GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, both SDCs, pin lists and the neighbours' pin orders) with its check and a manifest; `make views-faults` shows the check failing on broken views |
| `make pictures` | the layout picture by unit and the clock tree picture of the final database |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs the sign-off checks `lock`, `design`,
`bench`, `coverage` and `mutants`, the reference model's unit tests, the flow from a clean folder
through placement with its checks, the early sign-off and the floorplan
checks, and ends with a line of the form `N passed, N failed`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation models of the memories and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and the flow's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and pictures |
