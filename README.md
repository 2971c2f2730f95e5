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
specification, section RTL freeze). The last whole sign-off, `signoff_6` of
run `route_6`, meets setup in every mode and corner (+5.4 ps at SS) and
passes DRC, LVS, routing, power, IR, the bench, coverage and mutants. It
fails on one hold endpoint at FF (-1.45 ps), four slew pins at SS behind a
hold cell on a port net, and clock slew at TT (63.1 ps against 60) behind
one clock-delay buffer. The project's clock report of `route_6` meets the
insertion limits (clk_core 336.4 ps) but not the clk_core skew (90.6 ps) or
the clk_core/clk_qtr crossing skew (97.6 ps), both limited to 80 ps. Every
miss stands in `signoff/pending` with its figure and cause.

`route_6` was built stage by stage. Its tree is the first of the trials in
`runs/route_6.rst`. The flow at the head of main changes the tree step
further (muxes held at the clock centre, balance at the slow corner alone,
memory taps checked, the state loop's launch one tree level early) and the
change at global route (capture delays in runs of four, launch moves, hold
room read at FF alone). On the tree step's database the clock report passes
on placement estimates (run `r7`), and at global route setup at SS reads
-29.2 ps before detailed routing (`r7`; `route_6` read -27.3 ps routed
before its threshold-voltage swaps took it to +5.4 ps). That flow has not
been routed yet, and `make signoff` from a clean checkout has not been run
on it.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| visits per clk_core cycle, workload run | at least 1.0 | 1.0 | `signoff_6` |
| recirculation input to calendar output | at most 10 cycles | 8 | `signoff_6` |
| setup slack at SS, placed, OCV and uncertainty in | within 5% of the period (-53 ps on clk_core) | -0.4 ps; -36.9 ps on the frozen RTL | `place_1` (`1543ebf`); `place_2`, the CI placement of `5c08d00` |
| setup slack, functional mode, SS / TT / FF, routed | not negative | +5.4 / +88.1 / +100.7 ps | `signoff_6` |
| hold slack, functional mode, SS / TT / FF | not negative | +21.1 / +12.4 / -1.45 ps (1 endpoint) | `signoff_6` |
| hold slack, shift mode, SS / TT / FF | not negative | +21.1 / +12.4 / -1.45 ps (1 endpoint) | `signoff_6` |
| slew | 0.32 ns | 4 pins over at SS, worst 0.368 ns (a hold cell on a port net); 0.239 ns at TT, 0.214 ns at FF | `signoff_6` |
| clock slew at TT | 60 ps | 63.1 ps at 13 pins behind one clock-delay BUFx2 | `signoff_6` |
| insertion delay clk_core / clk_half / clk_qtr at SS | 350 / 420 / 420 ps | 336.4 / 326.6 / 366.5 ps routed; 336.7 / 343.2 / 363.1 ps on placement estimates of the last flow | `route_6`; `r7` (`3eca577`), `scripts/clock_report.py` |
| skew within a domain, and at crossing flops, at SS | 80 ps | routed: clk_core 90.6, clk_half 9.7, clk_qtr 48.0 ps, crossings 53.0 and 97.6 ps; placement estimates of the last flow: 44.4, 6.1, 60.7 ps, crossings 30.1 and 56.7 ps | `route_6`; `r7` |
| static IR drop per rail | 3% | 1.83% (12.8 mV), each memory at its budget | `signoff_6` |
| power on the workload run | none | 41.4 mW at TT, 31.7 mW of it the memories (estimates) | `signoff_6` |
| SLVT share of cells | at most 25% | 12.0% | `route_6`, `scripts/vt_share.py` |
| utilization at the floorplan | 53% | 53.0% | `place_1` |
| DRC, LVS, routing | clean | pass; via rules over the whole GDS pass (`runs/drc_1.rst`, `route_5`) | `signoff_6` |
| control outputs known after reset | none unknown | pass on the RTL, the synthesized netlist and the final netlist | `make xcheck`, `route_6` |
| scan chains shift end to end | eight chains | pass, 850 to 851 flops, 3 lockup latches | `route_6`, `scripts/scan_shift.py` |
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
