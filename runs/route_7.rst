Clean-checkout builds of the head flow, and the change in the routing session
=============================================================================

``route_7`` is ``make signoff`` from a clean checkout of ``f0a554a`` in a new
build folder under ``/var/cache``, eight threads (``closeA``), and
``signoff_7`` is its whole sign-off. Three clean builds of earlier commits
came before it. ``close7`` and ``close8`` were stopped for the causes below,
and ``close9`` (``d323536``, whose flow equals that of ``f0a554a``) was ended
in its first detailed-routing pass when its machine was shut down. Two trials
(``r9``, ``r10``) ran beside them from their databases, each in a folder of
its own. The RTL is the frozen ``5c08d00`` throughout.

First clean build: global route stopped on congestion
------------------------------------------------------

``make signoff`` from a clean checkout of ``fdd09cf`` (``close7``) stopped in
the stock global-route step, 34 minutes in::

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route of the block had ended with no overflow (20.2% of the
derated tracks in use). The stock repair_design after it inserted 184
buffers on 92 nets and resized 34 cells, and the incremental route of their
nets, which allows no congestion, then stopped the step; the first route's
own report at its fifth congestion iteration had listed one gcell of
0.57 um with 7 horizontal wires on 6 tracks. The route_6 and r7 trials had
not met this, since they started from another placement.

``flow/grt_overflow.tcl`` (``fa3fa44``) wraps ``global_route``: an
incremental route that stops on congestion is followed by a route of the
whole block with the first route's 30 congestion iterations, which must end
with no overflow. The trial ``r9`` ran the global-route step of that commit
on the tree step's database of ``close7``: the incremental route stopped as
before, and the whole-block route ended with no overflow (20.2% in use).

Second clean build: clk_core insertion on the tree step's database
-------------------------------------------------------------------

``make signoff`` from a clean checkout of ``fa3fa44`` (``close8``) gave the
same placement and tree step as ``close7`` (equal database checksums after
placement and after the tree). ``scripts/clock_report.py`` on its tree step's
database (placement estimates, SS) read::

    slow  clk_core           5716 sinks  insertion 351.0    <= 350  skew 41.7  <= 80
    slow  clk_half           764 sinks   insertion 346.1    <= 420  skew 8.8   <= 80
    slow  clk_qtr            294 sinks   insertion 361.3    <= 420  skew 60.9  <= 80
    slow  clk_core/clk_half  144 paths   (3 not at flops)           skew 13.3  <= 80
    slow  clk_core/clk_qtr   776 paths   (11 not at flops)          skew 58.8  <= 80
    FAIL slow clk_core insertion 351.0 ps over 350

The root delay of ``flow/clock.tcl`` balances the mean arrivals of the three
clocks to within one buffer. On this placement the means before it were
290.8 ps (clk_core), 335.1 ps (clk_half) and 305.4 ps (clk_qtr), and it put
three BUFx2 on the core mux (327.2 ps) and one on the quarter mux. Routing
only adds to the insertion (route_6: 21.8 ps from the tree step's estimate),
so the build was stopped during its global-route changes and its cores
given to the next one.

The root delay now holds back a buffer on the core mux that would take the
latest clk_core register past ``MARKHOR_ROOT_CORE_LATEST`` (325 ps, the
clock report's 350 ps less 25 ps for routing), counting 20 ps for the BUFx2
as the loop itself measured it. The trial ``r10`` ran the tree step and hold
of ``d323536`` on the placement of ``close8``: the loop held the third core
buffer (latest register at 320.2 ps), and the clock report read:

=================== ============= ============= ============= ========== ==========
tree step           clk_core      clk_half      clk_qtr       crossing   crossing
                    ins. / skew   ins. / skew   ins. / skew   clk_half   clk_qtr
=================== ============= ============= ============= ========== ==========
``close8``          351.0 / 41.7  346.1 / 8.8   361.3 / 60.9  13.3       58.8
``r10``             333.0 / 41.7  346.1 / 8.9   361.3 / 60.9  31.3       58.8
=================== ============= ============= ============= ========== ==========

Setup at SS after the tree step's repair was the same in both (-5.8 ps,
``u_loss_jitter.offset_c6[29]``), and the hold sessions left 4,027 hold cells
(234.9 um2) in both.

The last misses, mended in the routing session
----------------------------------------------

On route_5 a change with 69 new cells on the routed database was routed in a
session of its own and reported 673,427 markers a third of the way through
the router's first pass. The same was tried on route_6 with a single delay
cell (HB1xp67 ahead of ``u_recirc_merge.u_buffer.g_entry[11].value[59]``, the
-1.45 ps hold miss at FF): the incremental global router destroyed the two
changed nets' wires and routed them, and the detailed router's first pass
read no marker at 10% and 20% and 678,791 at 30%, with 20 GB in use after
10 minutes, when it was stopped. Its track assignment took every net of the
block again (203,330 vertical and 146,836 horizontal wires), which points to
the routed nets being routed a second time over their own wires; the router
was not traced further. The flow's ``gcd`` example on ASAP7 showed
the difference in small: after one new buffer, a second ``detailed_route``
in the session that had routed the block read no marker in its first pass
(21 s, against 61 s for the first routing), where a fresh session on the
routed database read 28 markers and took four passes (48 s).

``flow/route_eco.tcl`` therefore runs as the detailed-route step's
``POST_DETAIL_ROUTE_TCL``. It extracts the routed nets, writes the database
and SPEF, and lists in a session of its own at FF, for each mode, the hold
endpoints under 5 ps (``flow/route_probe.tcl``). Each listed endpoint with at
least 30 ps of setup slack at SS gets an HB1xp67 for every 8 ps it lacks (at
most three); slew and capacitance are repaired with 5% margin; the new and
resized cells are legalised with every other cell locked; the changed nets
are routed by the incremental global router; and ``detailed_route`` runs
again in the same session with the step's own arguments. On ``gcd``, with a
40 ps margin to give it work, it put 4 delay cells ahead of 3 endpoints, left
16 whose setup slack was negative, and the second routing went from 15
markers to none in two passes.

The closing build
-----------------

``closeA`` ran ``make signoff`` from a clean checkout of ``f0a554a`` with
eight threads, from 02:16 to 04:44 (2 h 28 min on this machine). Placement
and the tree step gave the same databases as ``close7`` to ``close9`` (the
placement's checksum starts ``cade56d3``), and the root delay held the core
buffer as in ``r10``. Global routing stopped on GRT-0116 after the stock
slew repair, as in ``close7``, and the whole-block route ended with no
overflow. The global-route change then read::

    markhor global route eco skew slow before
    worst slack max -32.1
    tns max -516.9
    markhor global route skew: 121 registers under 10 ps, 6 buffers on 6 groups, 106 left
    markhor global route launch: 74 registers clocked one level earlier
    markhor global route eco skew slow after
    worst slack max -18.1
    tns max -123.6
    markhor global route eco: 240 hold cells added
    markhor global route eco: 20 hold cells added
    markhor hold cells: 4287, 250.3 um2

The first detailed route took 67 minutes, from 18,409 markers after its
first pass to none after its tenth. ``flow/route_eco.tcl`` then read::

    markhor route eco: first routing at the slow corner
    worst slack max -29.3
    tns max -196.1
    markhor route eco: 0 slew and 0 capacitance misses
    markhor route eco: 7 hold endpoints under 5 ps at the fast corner
    markhor route eco: 1 delay cells ahead of u_recirc_merge.u_buffer.g_entry[11].value[43]$_DFF_P_/SI (hold 1.10 ps at FF, setup 795.8 ps at SS)
    ...
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    markhor route eco: 7 delay cells, 8 cells new or resized, 0 endpoints left

The probes read +1.1 ps as the worst hold at FF in both modes, so no
endpoint was below zero; the seven delay cells give the margin of 5 ps.
The second ``detailed_route`` assigned tracks to every net again, as the
fresh session on route_6 had, but started from the first routing. Its
passes read 242, 27, 19 and 0 markers, and the stage took 29 minutes with
both probes. The threshold-voltage change on the routed database then made
57 swaps and took setup at SS in the flow from -29.0 to +2.2 ps, with no
hold endpoint under its margin in either mode.

The whole sign-off (``signoff_7``, 758 s) read::

    PASS  slack        36 of 36 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 87 s
    PASS  clocks       16 of 16 items passed, 354 s
    PASS  drc          3 of 3 items passed, 739 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS markhor_hpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a checkout outside the project's workspace,
where the locked limits are not at hand. Every project step of
``make signoff`` passed (``signoff: 0 steps failed``). The clock report of
the routed database::

    slow  clk_core           5716 sinks  insertion 334.6    <= 350  skew 49.3  <= 80
    slow  clk_half           764 sinks   insertion 336.8    <= 420  skew 11.7  <= 80
    slow  clk_qtr            294 sinks   insertion 351.2    <= 420  skew 56.6  <= 80
    slow  clk_core/clk_half  144 paths   (3 not at flops)           skew 25.9  <= 80
    slow  clk_core/clk_qtr   776 paths   (11 not at flops)          skew 55.8  <= 80
    fast  clk_core           5716 sinks  insertion 214.2    <= 350  skew 39.4  <= 80
    fast  clk_core/clk_qtr   776 paths   (11 not at flops)          skew 38.0  <= 80
    PASS clock report

================================ ========================= =========================
figure                           ``signoff_6``             ``signoff_7``
================================ ========================= =========================
verdict                          SIGNOFF OPEN              SIGNOFF PASS
setup at SS, func                +5.4 ps                   +2.2 ps
hold at FF, func and shift       -1.45 ps (1 endpoint)     +3.5 ps
worst slew at SS                 0.368 ns (4 pins over)    0.298 ns
clock slew at TT                 63.1 ps (13 pins over)    40.9 ps
clk_core insertion, skew at SS   336.4, 90.6 ps            334.6, 49.3 ps
crossing skew at SS              53.0 and 97.6 ps          25.9 and 55.8 ps
hold cells                       4,873                     4,294 (250.7 um2)
standard-cell area               6,387 um2                 6,380 um2
wire length                      384,642 um                386,116 um
power at TT, workload run        41.45 mW                  41.81 mW
IR drop, worst rail              1.83%                     1.84%
================================ ========================= =========================

The sign-off's gate-level check ran the twelve bench runs on the
synthesized and on the final netlist, each from four initial states (seed1,
seed2, seed3 and ones), and all 24 passed. The power figure is the workload
run's in functional mode at TT.

The hold cells are counted by name in the final database (``hold*`` and the
route change's ``markhor_route_hold_*``). Power and IR rest on the memories'
budgets and are estimates.

What was not checked: the route change was seen at scale in this one
build only, with seven delay cells and one buffer; a change of hundreds of
cells in the routing session has not been tried. The clk_core insertion
leaves 15.4 ps to its limit, short of the 20 ps that was aimed at. The
flow's ``6_final.gds`` is merged again by every later ``make final`` call of
the project steps. The copy in the views (04:32) and the file after the
project steps (04:44) differ only in the GDS date records (one BGNLIB and
240 BGNSTR records, found by comparing the two files record by record);
the sign-off read the file of 04:28.

The same database was then judged twice from the project's checkout, with
``-D work`` naming the build folder of ``closeA``. ``signoff run --record``
(SIGNOFF PASS, 28 passed, record not applicable) wrote the figures above to
``runs/signoff.csv``, and ``signoff run --release`` read::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
