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
`route_15`: the standard cells coloured by unit, the 13 memories and the
south-west keep-out, and the clock trees from each driver to its loads.

**Status: Release 1.2 is the released design. Main's design gives SIGNOFF
PASS on its layout `route_15`, and every project script passes.**
Main builds one design, whose RTL and testbench carry ECO 1 and the mended
east credit loop with 27-bit counts (see the specification, sections Merge
and RTL freeze), on the outline and pin positions frozen at RTL freeze.
`route_15` is one `make final NUM_CORES=8` and one `make signoff
NUM_CORES=8` in a clean clone of `bb87db6`, with `make views-faults
VIEWS_RUN=route_15` beside the sign-off and nothing run by hand
(`runs/route_15.rst`). The clone sat beside the locked limits, so its
sign-off `signoff_15` checked the lock too, and compared its figures with
those that `route_13`'s sign-off recorded in `runs/signoff.csv`:

    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +6.0 ps and hold at FF +5.9 ps in both modes.
Every project script of `make signoff` passes on it (clock report, reset
X-check, scan shift, SLVT share 7.7%, memory power, 1,317 hold cells and
Release 1.3's own targets), and so does the floorplan check. The views
passed their check, and their fault test passed 35 of 35 cases.
`route_14`, the layout before it, had missed Release 1.3's clk_core/clk_half
crossing-skew target by 0.7 ps. The global-route step now clocks later the
clk_core registers that sit more than 60 ps ahead of a crossing's latest
register (`bb87db6`), and `route_15` reads 55.5 ps. The release bars
(`signoff run --release`) from the same checkout also gave SIGNOFF PASS with
29 checks. Release 1.3 (power and area recovery) is not declared.

Release 1.1: `make signoff` from a clean checkout of commit
`f0a554a` (run `route_7`, record `runs/route_7.rst`) built the block to GDS,
and its sign-off `signoff_7` gave SIGNOFF PASS: 28 checks passed, in both
modes at SS, TT and FF, and the checks that had nothing to judge say why
(frozen, antenna, rebuilt, levels, faults, and lock, since the locked limits
are not at hand in a checkout of its own). The same database, judged again
from the project's checkout with the release bars
(`signoff run --release`), gave SIGNOFF PASS with 29 checks passed, lock
and record among them. Every project check of the target passed: the clock report at both
corners, the four-state reset runs on the RTL, the synthesized and the final
netlist, scan shift, the SLVT share, and memory power and IR. The release
runs `release_1`, `release_2` and `release_3` (see Releases) built the same
database again from clean checkouts and passed the same way.

**Release 1.2** is ECO 1, a functional change on the released database
(`runs/eco_1.rst`): the register port now serves a request raised as
`rst_reg_n` rises exactly once, whatever the pulse width, and the two-cycle
minimum of `rst_reg_n` is gone from the documents. Its release run
`release_4` (`runs/release_4.rst`) built the Release 1.1 database again byte
for byte, judged it (SIGNOFF PASS, 28 checks), made the ECO on it and judged
that with its own configuration (the same locked limits and a `[frozen]`
table): SIGNOFF PASS, 29 checks. The views of the ECO database passed their
check and fault test in the same command. The ECO's figures stand beside
Release 1.1's under Releases.

## Targets

Every figure below is from main's layout `route_15` or its sign-off
`signoff_15` unless the row names another run. Release 1.1's figures
(`route_7`, `signoff_7`) are in `runs/route_7.rst`.

| target | limit | measured | run (commit) |
|---|---|---|---|
| visits per clk_core cycle, workload run | at least 1.0 | 1.0 | `signoff_15` |
| recirculation input to calendar output | at most 10 cycles | 8 | `signoff_15` |
| setup slack at SS, placed, OCV and uncertainty in | within 5% of the period (-53 ps on clk_core) | -16.54 ps | `route_15` (flow's figure; the same as `route_13`'s) |
| setup slack, functional mode, SS / TT / FF, routed | not negative | +6.0 / +54.8 / +75.2 ps | `signoff_15` |
| hold slack, functional mode, SS / TT / FF | not negative | +14.9 / +9.2 / +5.9 ps | `signoff_15` |
| hold slack, shift mode, SS / TT / FF | not negative | +14.9 / +9.2 / +5.9 ps | `signoff_15` |
| slew | 0.32 ns | worst 0.3023 ns at SS (`u_hop_pipeline.word_c8[5]` scan input), 0.215 ns at TT, 0.200 ns at FF, no pin over | `signoff_15` |
| clock slew at TT | 60 ps | 40.9 ps (`route_13`: 67.2 ps, failed) | `signoff_15` |
| insertion delay clk_core / clk_half / clk_qtr at SS | 350 / 420 / 420 ps | 323.0 / 337.4 / 328.1 ps | `route_15`, `scripts/clock_report.py` |
| skew within a domain, and at crossing flops, at SS | 80 ps | clk_core 58.8, clk_half 10.8, clk_qtr 40.9 ps; crossings clk_core/clk_half 55.5 and clk_core/clk_qtr 49.0 ps | `route_15`, `scripts/clock_report.py` |
| static IR drop per rail | 3% | VDD 1.51% (10.6 mV), VSS 1.74% (12.2 mV), each memory at its budget | `signoff_15` |
| power on the workload run | none | 40.37 mW at TT (estimate, see below) | `signoff_15` |
| SLVT share of cells | at most 25% | 7.7% | `route_15`, `scripts/vt_share.py` |
| utilization at the floorplan | 53% | 53.0% | `place_1` |
| die area | at most 30,524 um2 | 30,524 um2 (197.64 x 154.44 um) | `signoff_15` |
| cells, buffers and ties aside | ceiling of 76,000 in the limits (the sign-off allows up to 114,000) | 37,833 (40,830 synthesized) | `signoff_15` |
| DRC, LVS, routing | clean | pass | `signoff_15` |
| control outputs known after reset | none unknown | pass on the RTL, the synthesized netlist and the final netlist | `route_15`, `scripts/reset_xcheck.py` |
| scan chains shift end to end | eight chains | pass, 856 to 858 flops, 3 lockup latches | `route_15`, `scripts/scan_shift.py` |
| line and branch coverage of the RTL | 90% | 99.4% / 98.7% | `signoff_15` |
| mutants caught, all modules / control logic | at least 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20) | `signoff_15` |

Figures from the memories' power are estimates, since their Liberty energies
are placeholders. The sign-off reads copies of the memories' views without
those energies and counts each memory at the specification's full-rate budget
instead (3 mW for a 256x128, 2 mW for a 256x64 or 128x64). Timing paths that
touch a memory are estimates too, because the memories' timing views exist at
the typical corner only.

## Releases

Each release is built from its own commit by a clean checkout and one
command. Main no longer holds the ECO's scripts, so Release 1.2 is built from
its commit alone.

| release | commit | command | database |
|---|---|---|---|
| 1.0 | `c0c0bcf` | `make signoff`, then `make views VIEWS_RUN=NAME` | `build/markhor_hpe/results/asap7/markhor_hpe/base/6_final.odb` |
| 1.1 | `6463aa8` | `make signoff`, then `make views-faults VIEWS_RUN=NAME` | the same database as 1.0 |
| 1.2 | `96d92e0` | `make signoff`, then `make views-faults VIEWS_RUN=NAME` | `build/markhor_hpe/results/asap7/markhor_hpe/eco1/6_final.odb` |

### Release 1.3 (in progress)

Release 1.3 keeps the RTL of ECO 1 and changes the implementation. Its
targets against Release 1.2 are goals in `signoff/markhor_hpe.toml` and
project steps of `make signoff` (`hold-cells`, `release-targets`):

| target | Release 1.2 (`release_4`) | goal | `route_11` | `route_15` (main) |
|---|---|---|---|---|
| hold cells (`hold*`, `scripts/hold_cells.py`) | 4,287 | at most 2,143 | 1,237 | 1,317 |
| standard-cell power at TT, workload run | 9.947 mW | at most 9.450 mW | 8.598 mW | 8.695 mW |
| leakage at TT (sign-off's `leakage_power_mw`) | 1.837 mW | recorded | 1.783 mW | 1.789 mW |
| standard-cell area | 6,383.4 um2 | below it | 6,207.0 um2 | 6,320.5 um2 |
| SLVT share | 12.11% | at most 12.11% | 7.7% (3,493 of 45,588) | 7.7% (3,608 of 46,683) |
| setup slack, functional mode, SS | +2.0 ps | at least +2.0 ps | +10.56 ps | +6.00 ps |
| hold slack at FF, func / shift | +3.6 / +3.3 ps | at least +3.3 ps | +5.0 / +5.0 ps | +5.9 / +5.9 ps |
| clk_core insertion at SS | 334.9 ps | at most 335.0 ps | 330.9 ps | 323.0 ps |
| skew and crossing skew at SS | at most 56.0 ps | at most 60 ps | 59.9 ps on clk_core; crossings 42.7 and 33.9 ps | 58.8 ps on clk_core; crossings 55.5 and 49.0 ps |
| visits per cycle / recirculation latency | 1.0 / 8 | unchanged | 1.0 / 8 | 1.0 / 8 |

`route_15`'s figures are from `signoff_15` and the project scripts of the
same `make signoff` (`runs/route_15.rst`), and `route_11`'s from
`signoff_11` (`runs/route_11.rst`). `route_15` meets every target, and its
clk_core skew keeps 1.2 ps to the 60 ps target. `route_14`
(`runs/route_13.rst`) had missed the crossing-skew target by 0.7 ps
(60.7 ps). `route_9`'s figures are in `runs/route_9.rst`, on a die of
198.72 x 153.36 um that the flow then sized from each synthesis.
`route_15` was one clean-checkout run of `bb87db6`, `make signoff` with the
views and their fault test beside it, and `signoff run --release` from that
checkout, lock included, gave SIGNOFF PASS with 29 checks. Release 1.3 has
not been declared, so the Releases table has no row for it.

The first routed build, `route_8` (`runs/route_8.rst`), met the hold-cell,
power, area and hold targets and missed setup (-13.6 ps), the clock slew
(92 ps at four leaf pins), the SLVT share (14.5%) and the clock targets
(354.5 and 84.5 ps).

What has changed, with the runs that decided it:

- The measurement of Release 1.2 (`runs/power_1.rst`): 80% of its hold
  cells serve scan inputs, and none sits between chain neighbours on one
  leaf net. The clock network draws 53.5% of the standard cells' power at
  TT, the registers 37.5% and the hold cells 0.1%.
- The scan chains are ordered again along the clock tree once it is built
  (`flow/scan_order.tcl`). On `route_7`'s tree the scan inputs under 7 ps of
  hold at FF fell from 2,332 to 213 (`runs/cts_8.rst`).
- Scan inputs are repaired to 7 ps of hold in the flow, the hold target plus
  the 95th percentile of the estimate's gap to the extracted slack, and the
  other endpoints keep 10 ps (`runs/cts_8.rst`).
- A leaf whose estimated load (clock pins and a spanning tree's wire) is at
  most 20 fF gets a BUFx6f in place of a BUFx12, and global routing takes a
  leaf back to BUFx12 where its clock slew at SS exceeds 60 ps. `route_8`'s
  leaves by register count had left 92 ps of clock slew at TT
  (`runs/route_9.rst`).
- Memory clock chains that start on one tree net share one head, and the
  registers at the ends of paths under 30 ps of setup at SS go to SLVT at the
  tree step and at global routing. On the same placement the tree step went
  from -30.4 to -18.1 ps and global routing from -57.4 to -14.7 ps
  (`runs/route_9.rst`).
- The routing session repairs setup to 5 ps before its second detailed
  route (-7.2 to +7.3 ps on `route_9`).
- Threshold-voltage recovery on the routed database (`flow/recover.tcl`):
  logic cells go SLVT to LVT with 20 ps of setup left and LVT to RVT with
  60 ps, a guard takes back swaps in the cone of any endpoint under 20 ps that
  lost slack once the extraction is read again, and no recovered cell may
  leave more than 288 ps of slew. On `route_9` SLVT fell from 6,811 cells to
  4,062 and the worst setup slack stayed at +3.15 ps. Cells are swapped, not
  downsized, since a smaller cell needs new routes.
- Synthesis maps multiplies to radix-4 Booth multipliers and add chains to
  carry-save adder trees (`-booth -arith_tree`). On the mended RTL and the
  frozen outline placement went from -31.88 to -2.48 ps and the tree step
  from -41.1 to -0.11 ps, for 2.5% more cells after synthesis
  (`runs/route_11.rst`).
- The routing session writes its database before anything extracts it, and
  the extraction runs in a session of its own. `route_10`'s database, written
  after an extraction in the session, had lost the router's patches, and the
  sign-off read about 34,000 routing and DRC markers on it. `route_11` read
  none.
- The routing session reads its extraction reduced and its setup repair
  removes no buffer, to keep clear of an OpenROAD 26Q2 defect that stopped
  `route_10`'s repair with signal 11 (a destroyed net leaves its read
  parasitics to the next net made in its slot).
- The routing session gives a register clock pin over 60 ps of slew at SS
  a clock buffer of its own, beside the register and ahead of the setup
  repair. `route_13` failed the sign-off on one such pin, a register that
  the tree builder had hung 25 um out on a branch net (67.2 ps at TT, limit
  60), and `route_14` has the buffer (`runs/route_13.rst`).
- The global-route step clocks later, by a BUFx2 for each run of at most
  four registers on a leaf net, every clk_core register of a crossing with
  a divided clock that is clocked more than 60 ps before the crossing's
  latest register on global routing's parasitics at SS, where its paths
  out and its hold at FF have room. On `route_14` the ingress gearbox's
  output registers, behind their own clock gate, had set the clk_core/clk_half
  crossing skew at 60.7 ps. On `route_15` 127 of them moved, on 39 buffers,
  and the crossing read 55.5 ps (`runs/route_15.rst`).

### Release 1.2

Release 1.2 is ECO 1 on the Release 1.1 database. At its commit, `eco/eco1_rtl.patch`
makes the register port take a request only once it has been seen on three
clk_reg edges in a row, so that a request raised at or after the fall of
`rst_reg_n` is never forwarded before the reset acts. Every register request
takes two clk_reg cycles longer. `eco/eco1_bench.patch` adds the `resets`
step with `rst_reg_n` pulses of one, two and three clk_reg cycles and half a
cycle (16 cases), which fails on the frozen RTL with `TABLE_COMMANDS went up
by 2, expected 1` and passes on the patched RTL. `make eco` applies both to
a copy, resynthesizes it with the frozen settings and changes the released
`6_final.odb` by script: 181 cells added, 142 removed, none resized or
moved. Every signal net is routed again, because four ways of holding the
other wires failed (`runs/eco_1.rst`, Holding the other nets).

Release 1.2 is commit `96d92e0`. Its release run `release_4`
(`runs/release_4.rst`) was one command on a clean clone of that commit in a
new build folder, eight threads, with an empty home folder: `make signoff`
(3 h 28 min, the ECO included), then `make views-faults VIEWS_RUN=release_4`
(23 min). The released database came out byte for byte as in `route_7`, and
the ECO database as in the session build of `runs/eco_1.rst`. It ended:

    SIGNOFF PASS markhor_hpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS markhor_hpe_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: 0 steps failed
    PASS views
    check_views_faults: 32 passed, 0 failed

The ECO database, judged again from the project's checkout with the release
bars, gave `SIGNOFF PASS markhor_hpe_eco1: 30 passed`, lock and record among
them (`runs/release_4.rst`, Release bars).

| target | limit | Release 1.1 (`signoff_7`) | Release 1.2, ECO 1 (`release_4`) |
|---|---|---|---|
| setup slack, functional mode, SS / TT / FF | not negative | +2.2 / +46.6 / +67.3 ps | +2.0 / +47.5 / +68.2 ps |
| hold slack, functional mode, SS / TT / FF | not negative | +17.5 / +9.5 / +3.5 ps | +15.6 / +9.4 / +3.6 ps |
| hold slack, shift mode, SS / TT / FF | not negative | +11.7 / +9.5 / +3.5 ps | +7.8 / +5.1 / +3.3 ps |
| clock slew at TT | 60 ps | 40.9 ps | 40.8 ps |
| insertion delay clk_core / clk_half / clk_qtr at SS | 350 / 420 / 420 ps | 334.6 / 336.8 / 351.2 ps | 334.9 / 337.2 / 351.2 ps (`scripts/clock_report.py`) |
| skew clk_core / clk_half / clk_qtr at SS | 80 ps | 49.3 / 11.7 / 56.6 ps | 49.7 / 12.6 / 56.0 ps |
| static IR drop VDD / VSS | 3% | 1.51% / 1.84% | 1.51% / 1.83% |
| power on the workload run, TT | none | 41.81 mW | 41.63 mW (a longer run, see `runs/eco_1.rst`) |
| SLVT share | at most 25% | 12.1% | 12.1% (`scripts/vt_share.py`) |
| cells, buffers and ties aside | ceiling of 76,000 | 36,044 | 35,904 |
| cells added / moved by the ECO | at most 250 / 0 (goals) | - | 181 / 0 |
| DRC, LVS, routing | clean | pass | pass |
| scan chains shift end to end | eight chains | 850 to 851 flops | 850 to 853 flops |
| line and branch coverage | 90% | 99.7% / 99.0% | 99.4% / 98.7% |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 100% |

Every ECO 1 figure is from the sign-off of `release_4` or the project's
steps in that run, and equals the figure of the session build `eco_1`
(commit `7e6d76f` and the routing script of the next commit). The
four-state reset run on the ECO netlist and the memory power step and its
fault test passed too. The hand-off views now come from the ECO database,
with one SDC for each mode and corner (integration notes, Hand-off views).

### Release 1.1

Release 1.1 is commit `6463aa8`. It changes the hand-off views alone. The
timing models now carry the arcs of the divided clocks, which
`write_timing_model` drops: the setup and hold of `ig_valid`, `ig_desc` and
`scan_in[7]`, and the clk_half launch of `ig_ready`, which reaches the pin
about 106 ps after the `port_open` launch that Release 1.0's models gave
alone. The models' clock-to-output tables no longer carry the 1.3 to 7.0 ps
that the SDC's port loads had added. The views' check holds every clk_core
arc of the models against the measured paths, and reads the hand-off SDCs at
TT and FF as well as SS (`runs/views_3.rst`).

Its release run `release_3` (`runs/release_3.rst`) was one command on a
clean clone of `6463aa8` in a new build folder, eight threads, with an empty
home folder: `make signoff` (2 h 13 min), then `make views VIEWS_RUN=release_3`
and `make views-faults VIEWS_RUN=release_3`. It ended in SIGNOFF PASS with 28
checks passed, every project step passing, the views' check passing and the
fault test passing all 31 cases. Its final database equals that of `route_7`
byte for byte, so every figure of the targets table holds.

The commits after `6463aa8` add the bench's last reset steps
(`runs/bench_4.rst`) and documents. The release database was judged from the
checkout at `2fed39e`, whose bench has those steps, with the release bars:

    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

### Release 1.0

Release 1.0 is commit `c0c0bcf`. Its release run `release_2`
(`runs/release_2.rst`) was one command on a clean clone of that commit in a
new build folder, eight threads, with an empty home folder: `make signoff`
(2 h 22 min), then `make views VIEWS_RUN=release_2` and
`make views-faults VIEWS_RUN=release_2`. It ended in SIGNOFF PASS with 28
checks passed, every project step passing, the views' check passing and the
views' fault test passing all 26 cases. Its final database equals that of
`route_7` byte for byte, and its sign-off report differs from that of
`release_1` only in how long the bench holds `rst_n` low, so the figures in
this README, in `runs/` and in the integration notes hold for the release.
Its timing models lack the divided clocks' arcs (see Release 1.1).

The same database, built by `release_1` from `1b791f7`, was judged from the
project's checkout at `c0c0bcf` with the release bars, and passed every
check, the lock and the comparison with `runs/signoff.csv` included:

    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The database was first built by `route_7`, a clean-checkout `make signoff`
of `f0a554a` (2 h 28 min, `runs/route_7.rst`), whose views are recorded in
`runs/views_2.rst`.

## Open items

- On `route_11` the first detailed route read -21.4 ps against global
  routing's -1.6 ps, at the time counter `u_recirc_merge.now`. The cause was
  not traced. On `route_13` it read -21.2 ps against -26.2 ps, and on
  `route_15` -22.3 ps against -26.2 ps.
- Why seven M2 shapes of `route_10`'s database were missing from its GDS was
  not traced. `route_11`'s GDS holds every shape of its database.
- `route_10`'s tree step read -41.1 ps and its global route -36.8 ps after
  the clock delays, against -18.1 and -14.7 ps on `route_9`. The frozen
  outline and pins, and the credit logic's two new registers, were not
  separated by any experiment. With the Booth multipliers the question no
  longer decides closure.
- `runs/signoff.csv` holds the figures that `route_13`'s sign-off recorded,
  against which the record checks of `signoff_14` and `signoff_15` passed.
- On `route_15` the clk_half reference register comes 47.0 ps after
  clk_core's at SS (45.6 ps on `route_14`, 30.2 ps on `route_11`, 11.8 ps on
  `route_7`). The west budgets count from it, so a parser register clocked
  at the clk_core reference would see `ig_ready` about 26.2 ps short of
  setup at SS and the west inputs about 5.6 ps of hold at FF, taken as differences of the
  sign-off's figures and not by a timing run (integration notes, West
  side). The sign-off's port budgets pass.
- Release 1.3 is not declared. `route_15` (`bb87db6`) meets its targets and
  passes the release bars, but no release record has been written for it.
- The credit rule reserves a transmit credit for every descriptor that
  the calendar holds for another hop, so a calendar that keeps a return's
  credit until it sends the return back needs about twice as many credits
  as returns it holds to keep new descriptors flowing (interface, East).
  The `burst` run holds 70,000 descriptors at the calendar on 72,000
  credits that come back one cycle after each send, and sends 300 of them
  back. It does not try a calendar that keeps each credit until the
  return, and the stop of the credit count at 134,217,727 is not
  simulated.
- The bench's calendar sends back, after `rst_n`, descriptors that the
  engine sent before it, which the interface's Calendar reset paragraph no
  longer allows. The `resets` run passes with them.
- The `resets` run accepts either outcome for a profile write raised one
  clk_reg cycle after `rst_reg_n` falls, which the interface says is never
  forwarded before the reset acts.
- Release 1.3's clk_core skew target keeps 1.2 ps on `route_15` (58.8 ps
  against 60). Its ends are the memories' clock pins and the west port's
  output registers, which the flow places for their own reasons, and
  nothing in the flow aims at this target.
- The clk_core/clk_half crossing's early end on `route_15` is the scan
  lockup latch `scan_lockup_6_0` (281.2 ps at SS), which the global-route
  step's crossing pass leaves, since it moves flip-flops only.
- The placement of `route_9` read -26.35 ps where `route_8`'s record gives
  -4.25 ps for the same flow files; the cause is not found.
- The hold cells that the global-route repair adds at scan inputs (388 in
  the shift step of `route_9`, 415 in `route_8`) are not explained. The
  registers that the global-route skew step moves are the suspected cause,
  not checked.
- The recovery's slew step moves a cell that drives a pin over 0.32 ns at
  SS one threshold voltage faster without a hold check of its own; on
  `route_9` that was one hold cell, whose path had 93 ps of hold slack at FF,
  and on `route_11` four hold cells at `cal_rx_desc` inputs. The sign-off's
  hold check judged the result both times.
- The timing models are functional mode only.
- Two mutants survive (6, the reset value of the service write enable, and
  14, the clock of recirculation entry 13's gate). Each rests on a written
  argument in `runs/bench_2.rst` that no port can see it while the
  neighbours keep to the interface, not on a test that catches it.
- The interface does not say when a register command counts as taken by the
  core half, which the ports do not show, so the bench accepts either outcome
  for a command that `rst_reg_n` meets in its first clk_reg cycles. With
  ECO 1 a request raised at the rise of `rst_reg_n` runs exactly once, and
  the bench's `resets` step checks that. Its SEED cases cannot show a
  double write. No faulty RTL copy was caught by the `rst_reg_n` step of
  `runs/bench_4.rst` alone.
- `rst_reg_n` is sampled on clk_reg, so a pulse that holds no rising edge of
  clk_reg has no effect. The documents state it as a rule.
- The `registers` run wrote random state words that the scrub may clear
  before the read-back, one seed in eight on the frozen RTL for state 510.
  The bench of ECO 1, now the locked bench, keeps their departures near NOW.
  The bench of Release 1.1 keeps the hazard, and its sign-off seeds do not
  meet it.
- The timing models give the west ports their arcs against clk_core, since
  `write_timing_model` drops every divided-clock path and the views' sessions
  add them (`views_3`). The two-cycle relation of these ports is in no view,
  and a top reads the two launches of `ig_ready` (one clk_core cycle for
  `port_open`, two for `ready_half`) as one arc (integration notes, section
  West side). The clk_reg arcs are the tool's own and were not measured.
- The flow's `6_final.gds` is merged again by each later `make final` call,
  so its copies differ in the GDS date records.

## Building

The tools are the ones installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with Yosys and OpenROAD, Verilator, Icarus Verilog 13,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off and the judge of every check it makes.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow into `build/markhor_hpe/`, eight threads |
| `make grt` | global routing, then clock delays and hold repair on its parasitics, to judge a change before detailed routing |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's checks; the design of Release 1.1 took 2 h 13 to 2 h 28 min on eight threads from a clean checkout (`route_7`, `release_2`, `release_3`) |
| `make clock-report` | insertion delay and skew per clock and at crossing flops, every corner |
| `python3 scripts/clock_breakdown.py --odb DB --spef SPEF --work DIR` | insertion delay stage by stage per clock, and the flops that set each crossing skew |
| `python3 scripts/via_drc.py --gds GDS --work DIR` | the flow deck's via and upper-metal rules over the whole GDS (the sign-off samples windows) |
| `make check-flow`, `make check-floorplan` | the flow's own reports and the floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make xcheck`, `make scan-shift`, `make vt-share` | the project's four-state reset run, scan shift run and SLVT count |
| `make macro-power` | each memory's power against its budget and the IR drop, from the sign-off run |
| `make hold-cells`, `make release-targets` | Release 1.3's own targets: the hold cells against half of Release 1.2's count, and the SLVT share and clock figures against Release 1.2's with the margins above |
| `python3 scripts/power_split.py ...`, `python3 scripts/chain_neighbours.py ...` | power at TT by kind of cell from a sign-off run's activity, and the clock arrivals of scan chain neighbours (`runs/power_1.rst` gives the commands) |
| `make views VIEWS_RUN=NAME` | every hand-off view of the final database (`VIEWS_FINAL=` names another) (GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, each mode's SDC at each corner, pin lists and the neighbours' pin orders) with its check and a manifest; `make views-faults` shows the check failing on broken views |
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
| `tb/` | the self-checking top-level testbench and its locked list of open items |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and the flow's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and pictures |
