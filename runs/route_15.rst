Crossing skew at the ingress gearbox
====================================

``route_14`` passed the sign-off but missed one of Release 1.3's own clock
targets, the clk_core/clk_half crossing skew at SS::

    FAIL slow clk_core/clk_half crossing skew 60.7 ps over 60

The target is 20 ps inside the block's limit of 80 ps. The crossing's
earliest registers were the ingress gearbox's output registers
(``new_desc``), 272.2 ps after the clock source at SS. They sit behind the
gearbox's own output clock gate, whose 16 leaves reached them from 272.2 to
300.3 ps. The latest registers were the gearbox's clk_half entries
(``g_entry[*].word``) at 332.9 ps. The output registers had 575 ps or more of
setup slack on their paths out, and their data came from those later clk_half
registers, so a later clock costs them nothing.

The global-route step's skew pass (``flow/grt_eco.tcl``) now looks at every
crossing between clk_core and a divided clock on global routing's
parasitics at SS. A clk_core register of such a crossing that is clocked more
than ``MARKHOR_GRT_CROSSING_SKEW`` (60 ps) before the crossing's latest
register gets a BUFx2 ahead of it, one buffer for each run of at most four
registers on a leaf net, as the setup pass does. The register is left where
its paths out would keep less than 20 ps, where its data input would keep
less than the hold margin at FF, or where it would pass the latest clk_core
register's cap. A latch is left too. Global routing reads the crossing about
a quarter higher than the routed design (76.2 ps on ``route_14``'s global
route against 60.7 ps), so 60 ps here aims at about 50 ps after routing.

route_15
--------

``route_15`` is one ``make final NUM_CORES=8`` and then one ``make signoff
NUM_CORES=8`` in a clean clone of ``bb87db6``, with ``make views-faults
VIEWS_RUN=route_15`` started beside the sign-off, and nothing run by hand.
The clone sat beside the locked limits, so the sign-off's lock check ran.
``make final`` took 2 h 17 min, of which 66 minutes were the first detailed
route and 28 minutes the second.

Placement and the tree step repeated ``route_13`` exactly. The crossing
pass at global routing found::

    markhor global route crossing: clk_core/clk_half, 139 clk_core registers, 76.2 ps from 281.7 to the latest clk_half register
    markhor global route crossing: scan_lockup_6_0 at 289.9 ps left, no flip-flop
    markhor global route crossing: clk_core/clk_qtr, 330 clk_core registers, 51.7 ps from 283.3 to the latest clk_qtr register
    markhor global route crossing: 127 registers clocked later by 39 buffers, 1 left
    markhor global route crossing: after, clk_core/clk_half 68.1 ps from 289.9 to the latest clk_half register

Setup at global routing stayed at -26.2 ps (TNS -251.3 ps), and the hold
step added 31 hold cells where ``route_13``'s added 33.

.. image:: route_15.png

The picture was drawn by ``scripts/routed_picture.py`` from the run's
``6_final.odb``.

============================== ============ ============ ==================
stage (SS, the flow's figures) ``route_13`` ``route_15`` note
============================== ============ ============ ==================
placement, after repair        -16.54 ps    -16.54 ps    TNS -95.05
tree step                      -12.01 ps    -12.01 ps    TNS -47.62
global route                   -26.2 ps     -26.2 ps     TNS -251.3, no overflow
first detailed route           -21.2 ps     -22.3 ps     extracted, TNS -194.0, no marker
session's setup repair         +5.5 ps      +5.2 ps      39 cells, 8 delay cells
routed-database change         +8.5 ps      +6.0 ps      27 swaps (from -17.3 ps)
threshold-voltage recovery     +8.55 ps     +6.00 ps     SLVT 3,608
============================== ============ ============ ==================

The routing session again gave ``rate_c4[8]`` a clock buffer of its own
(66.5 ps of clock slew at SS). After the second detailed route the
routed-database change read -17.3 ps at SS, against -9.6 ps on
``route_14``, and its 27 swaps took it to +6.0 ps.

Sign-off of route_15
--------------------

The sign-off of ``make signoff`` (``signoff_15``, eight threads, beside the
views) compared with the figures that ``route_13``'s sign-off had recorded,
and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path at SS is still the service multiply (``rate_c4[6]`` to
``service_c5[14]``), and the worst hold path at FF in both modes is the scan
input of ``u_loss_jitter.out_desc_c7[0]``.

============================================ =============== ===============
figure (``signoff run``)                     ``route_14``    ``route_15``
============================================ =============== ===============
setup, functional mode, SS / TT / FF         +9.3 / +44.3 /  +6.0 / +54.8 /
                                             +61.5 ps        +75.2 ps
hold, func / shift, SS                       +16.3 / +16.3   +14.9 / +14.9
hold, func / shift, FF                       +5.1 / +5.1 ps  +5.9 / +5.9 ps
clock slew at TT (limit 60 ps)               51.9 ps         40.9 ps
worst slew at SS (limit 0.32 ns)             0.2997 ns       0.3023 ns
standard-cell area                           6,318.0 um2     6,320.5 um2
standard-cell power at TT                    8.695 mW        8.695 mW
leakage at TT                                1.789 mW        1.789 mW
wire length                                  387,673 um      387,808 um
cells after synthesis (sign-off's count)     40,830          40,830
IR drop, VDD / VSS                           1.51 / 1.74%    1.51 / 1.74%
routing and DRC markers                      0               0
============================================ =============== ===============

Project scripts and views of route_15
-------------------------------------

The steps of ``make signoff`` ran after the sign-off, and
``make check-floorplan`` after them:

============================================= ==========================================
script                                        result
============================================= ==========================================
``scripts/clock_report.py``                   PASS, clk_core insertion 323.0 ps and skew
                                              58.8 ps at SS; crossings 55.5 and 49.0 ps
``scripts/reset_xcheck.py``, RTL, synthesized PASS, 8 control outputs known from cycle 39
and final netlists
``scripts/scan_shift.py``                     PASS, 8 chains of 856 to 858 flops, 3 lockup
                                              latches, 1,158 cycles
``scripts/vt_share.py``                       PASS, 3,608 of 46,683 cells SLVT (7.7%)
``scripts/macro_power.py`` and fault test     PASS, 13 memories at their budgets
``scripts/hold_cells.py``                     PASS, 1,317 (at most 2,143)
Release 1.3 targets (``release-targets``)     PASS, SLVT share and clock targets
``scripts/check_floorplan.py`` (placement)    PASS, 19 checks, outline and 629 frozen pins
============================================= ==========================================

The clock report at SS, against Release 1.3's targets::

    slow  clk_core           5764 sinks  insertion 323.0    <= 335  skew 58.8  <= 60
    slow  clk_half           764 sinks   insertion 337.4    <= 402  skew 10.8  <= 60
    slow  clk_qtr            294 sinks   insertion 328.1    <= 402  skew 40.9  <= 60
    slow  clk_core/clk_half  144 paths   (3 not at flops)           skew 55.5  <= 60
    slow  clk_core/clk_qtr   776 paths   (11 not at flops)          skew 49.0  <= 60

The clk_core/clk_half crossing went from 60.7 to 55.5 ps. Its early end is
now the scan lockup latch ``scan_lockup_6_0`` at 281.2 ps, which the pass
leaves, and the gearbox's output registers start at 290.8 ps (272.2 ps on
``route_14``). Its latest clk_half register moved from 332.9 to 336.7 ps.
clk_core skew keeps 1.2 ps to its 60 ps target (59.8 ps on
``route_14``). It is set by the memories' clock pins at the early end and
by the west port's output registers at the late end, and the crossing pass
moves neither.

``make views-faults VIEWS_RUN=route_15`` wrote the views and ended ``PASS
views``, and the fault test ended ``check_views_faults: 35 passed, 0
failed``.

After ``make signoff`` ended, ``signoff run --release`` from the same
checkout judged the database with the release bars and ended::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not done
-----------------

- The scan lockup latch ``scan_lockup_6_0`` now sets the clk_half crossing's
  early end, at global routing and after routing. The pass leaves latches,
  and what a later clock on it would do to shift-mode timing was not
  studied.
- The 60 ps setting rests on one run's ratio between global routing and the
  routed design (76.2 against 60.7 ps).
- Why the routed-database change started 7.7 ps worse than on ``route_14``
  was not traced.
