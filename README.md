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

The picture is the routed GDS of run `route_1` (M2 to M7, supply straps left
out). `runs/placed.png` shows the placement of run `place_1` by unit.

**Status: not signed off.** The block has been taken through the clock tree,
routing, GDS and one whole sign-off run in both modes at SS, TT and FF
(`signoff_1`, verdict SIGNOFF FAIL). That routed database was built from the
RTL at commit `1543ebf`; four RTL fixes found by the testbench came after it
(commits `404a7be` to `5c08d00`), so the rebuild on the current RTL is the
next work. Every open item stands in `signoff/pending` with its figure and
cause.

## Targets

| target | limit | measured | run (commit) |
|---|---|---|---|
| visits per clk_core cycle, workload run | at least 1.0 | 1.0 | bench `test=workload` on the RTL (`5c08d00`) |
| recirculation input to calendar output | at most 10 cycles | 8 | bench `test=latency` (`5c08d00`) |
| setup slack at SS, placed, OCV and uncertainty in | within 5% of the period (-53 ps on clk_core) | -0.4 ps; -36.9 ps on the current RTL | `place_1` (`1543ebf`); `place_2`, the CI placement of `5c08d00` |
| setup slack, functional mode, SS, routed | not negative | -24.6 ps (43 endpoints) | `signoff_1` (`1543ebf`) |
| hold slack, functional mode, SS / FF | not negative | -2.4 ps / met | `signoff_1` |
| hold slack, shift mode, SS / FF | not negative | -102 ps / -67 ps | `signoff_1` |
| insertion delay clk_core / clk_half / clk_qtr at SS | 350 / 420 / 420 ps | 419.5 / 392.8 / 469.6 ps | `route_1`, `scripts/clock_report.py` |
| skew within a domain, and at crossing flops, at SS | 80 ps | clk_core 105.9, clk_qtr 83.3, clk_half 18.7 ps; crossings to clk_qtr 156.0 and to clk_half 67.3 ps | `route_1`, `scripts/clock_report.py` |
| static IR drop per rail | 3% | not measured: the power run needs the workload on the final netlist | `signoff_1` |
| SLVT share of cells | at most 25% | 11.1% | `signoff_1`, `make vt-share` |
| utilization at the floorplan | 53% | 53.0% | `place_1` |
| DRC, LVS, routing | clean | pass (DRC on 64 of 320 windows, memories as black boxes) | `signoff_1` |
| control outputs known after reset | none unknown | pass on the RTL and the synthesized netlist | `make xcheck` |
| scan chains shift end to end | eight chains | pass, 768 to 775 flops, 3 lockup latches | `make scan-shift` on `route_1` |
| line and branch coverage of the RTL | 90% | pass (5 points not reached) | `signoff --only coverage` (`5c08d00`) |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | `signoff --only mutants` (`765a2b5`) |

Figures from the memories' power are estimates, since their Liberty energies
are placeholders. The sign-off counts each memory at the specification's
full-rate budget instead (3 mW for a 256x128, 2 mW for a 256x64 or 128x64).

## Building

The tools are the ones installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with Yosys and OpenROAD, Verilator, Icarus Verilog 13,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off and the judge of every check it makes.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow into `build/markhor_hpe/`, eight threads |
| `make signoff` | the flow to GDS, then the whole `signoff run` and the project's checks (not yet run end to end from a clean checkout) |
| `make clock-report` | insertion delay and skew per clock and at crossing flops, every corner |
| `make check-flow`, `make check-floorplan` | the flow's own reports and the floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make xcheck`, `make scan-shift`, `make vt-share` | the project's four-state reset run, scan shift run and SLVT count |
| `make ci` | what CI runs (`.ci/run` calls it) |

The test command is `make ci`. It runs the sign-off checks `lock`, `design`
and `bench`, the reference model's unit tests, the flow from a clean folder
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
