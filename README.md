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

![layout by unit](runs/routed.png)

![clock trees](runs/clock.png)

The pictures are drawn by `make pictures` from the final database of run
`route_6`: the standard cells coloured by unit, the 13 memories and the
south-west keep-out, and the clock trees from each driver to its loads.

**Status: not signed off.** The RTL is frozen at commit `5c08d00` (see the
specification, section RTL freeze). The last whole sign-off is `signoff_5`
(`runs/route_5.rst`): functional setup at SS misses by 30.1 ps on the state
loop, one scan input misses hold at FF by 7.0 ps, and the project's clock
report fails on the clk_core insertion (363.6 ps, limit 350) and the
clk_core/clk_qtr crossing skew (97.3 ps, limit 80).

Since then the flow has changed at the tree step and at global route
(`runs/route_6.rst`). The clock path is SLVT, the clock muxes stay at the
clock centre, and the trees are balanced with the slow corner alone. Memory
taps are placed after the roots and tapped again when off target. On the
tree step's database the clock report now passes on placement estimates
(clk_core 336.7 ps, crossings 30.1 and 56.7 ps, run `r7`). Hold is repaired
only where a single-corner session sees a miss, with the flow's dont-use
list. Clock delays and hold repair now run at global route, ahead of the one
detailed route, because a second detailed route on a routed database could
not be made incremental with this router. At global route the flow leaves
setup at SS at -29.2 ps (`r7`), so closure still needs clock headroom or a
change to the state and service paths (see `signoff/pending`). No run of
this flow has been routed and signed off yet, and `make signoff` from a clean
checkout has not been run on it.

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
| insertion delay clk_core / clk_half / clk_qtr at SS | 350 / 420 / 420 ps | 363.6 / 398.6 / 410.5 ps routed; 336.7 / 343.2 / 363.1 ps on placement estimates | `route_5`; `r7` (`3eca577`), `scripts/clock_report.py` |
| skew within a domain, and at crossing flops, at SS | 80 ps | routed: clk_core 78.2, clk_half 19.2, clk_qtr 30.4 ps, crossings 75.2 and 97.3 ps; placement estimates: 44.4, 6.1, 60.7 ps, crossings 30.1 and 56.7 ps | `route_5`; `r7` |
| static IR drop per rail | 3% | 1.75% (12.2 mV), each memory at its budget | `signoff_5`, `scripts/macro_power.py` |
| power on the workload run | none | 40.5 mW at TT, 31.7 mW of it the memories (estimates) | `signoff_5` |
| SLVT share of cells | at most 25% | 10.9% | `route_5`, `scripts/vt_share.py` |
| utilization at the floorplan | 53% | 53.0% | `place_1` |
| DRC, LVS, routing | clean | pass | `signoff_5` |
| control outputs known after reset | none unknown | pass on the RTL, the synthesized netlist and the final netlist | `make xcheck`, `route_5` |
| scan chains shift end to end | eight chains | pass, 850 to 851 flops, 3 lockup latches | `route_5`, `scripts/scan_shift.py` |
| line and branch coverage of the RTL | 90% | 99.7% / 99.0% | `bench_2` (`727e6a0`) |
| mutants caught, all modules / control logic | at least 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20) | `bench_2` (`727e6a0`) |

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
| `python3 scripts/clock_breakdown.py --odb DB --spef SPEF --work DIR` | insertion delay stage by stage per clock, and the flops that set each crossing skew |
| `python3 scripts/via_drc.py --gds GDS --work DIR` | the flow deck's via and upper-metal rules over the whole GDS (the sign-off samples windows) |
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
