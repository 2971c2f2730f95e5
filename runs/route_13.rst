27-bit credit counts
====================

``route_13`` and ``route_14`` are the layouts of the east credit loop with
27-bit counts (``e55164e``). With 16-bit counts at most 65,535 descriptors
could wait at the calendar, because the credit rule needs the credits held
to exceed the descriptors at the calendar and the credit count stopped at
65,535. At one visit per cycle that held the engine below one visit a cycle
once hop delays passed about 84 us. The testbench's ``burst`` run now holds
70,000 descriptors at the calendar while new ones flow (``65d15f9``). On the
16-bit RTL it fails with::

    ERROR at 194231.596 ns, cycle 182206 (burst): new descriptors stopped after 65535 of 70000, with 65535 held at the calendar on 72000 transmit credits given (ig_ready 0)

and on the 27-bit RTL it passes::

    burst: 70000 descriptors sent in 70001 cycles (forced scrubs 1), at most 70000 at the calendar, 300 of them sent back

The rule's sum is written as one adder tree over the registers and the
one-bit changes, so the wider counts put no carry chain in series. After
placement ``u_recirc_merge.credit_rule`` kept +0.58 ps at SS, and it was not
among the worst paths after routing.

route_13
--------

``route_13`` is one ``make final NUM_CORES=8`` in a clean clone of
``e55164e``, with nothing run by hand. Detailed routing took 58 minutes and
ended with no marker, and the routing session ran whole.

.. image:: route_13.png

The picture was drawn by ``scripts/routed_picture.py`` from the run's
``6_final.odb``.

============================== ============ ============ ==================
stage (SS, the flow's figures) ``route_11`` ``route_13`` note
============================== ============ ============ ==================
cells after synthesis          40,007       40,843
floorplan repair, start / end  -48.2 / +1.5 -68.1 / +1.8
placement, after repair        -2.48 ps     -16.54 ps    TNS -95.05
tree step                      -0.11 ps     -12.01 ps    TNS -47.62
global route                   -1.6 ps      -26.2 ps     TNS -251.3, no overflow
first detailed route           -21.4 ps     -21.2 ps     extracted, TNS -191.8
session's setup repair         (not run)    +5.5 ps      43 cells, 8 delay cells
routed-database change         +10.6 ps     +8.5 ps      52 swaps
threshold-voltage recovery     +10.56 ps    +8.55 ps     SLVT 3,679
============================== ============ ============ ==================

The worst paths from placement to global routing were the service multiply
(``slot_c4`` and ``rate_c4`` into ``service_c5``). On this netlist the
placer put the multiplier's cells between x = 46 and 95 um, where on
``route_11`` they sat within 15 um of each other near x = 140 um, and the
worst path of the multiply crossed about 30 um twice. The same path read
+42.5 ps on ``route_11``'s global route and +2.4 ps here (placement
estimates, propagated clocks). The routing session's repair mended it.

Its sign-off, run with ``--record`` from the clone moved to ``65d15f9``
(``runs/signoff.csv`` now holds its figures), failed one check::

    FAIL  clocks       14 of 16 items passed, 428 s
            fail slew/func/TT: 67.232 ps (at most 60), u_hop_pipeline.rate_c4[8]$_DFF_P_/CLK; 1 of 6862 pins over
            fail slew/shift/TT: 67.232 ps (at most 60), u_hop_pipeline.rate_c4[8]$_DFF_P_/CLK; 1 of 6862 pins over
    SIGNOFF FAIL markhor_hpe (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the goals 14 of 14 among them: setup +8.5 ps at SS,
hold +5.1 ps at FF in both modes, 6,317.8 um2 and 8.691 mW of standard-cell
power. The worst data slew at SS was 0.2997 ns (``route_11``: 0.3193 ns).

The tree builder had hung ``rate_c4[8]``, a launch register of the service
multiply, directly on the branch net ``clknet_5_8__leaf_clk_core_g_regs``
(a BUFx12), 25 um from its driver, on the wire that runs on to the leaf
buffer ``clkbuf_leaf_254`` 74 um to the west. The pin read 74.4 ps at SS. The
next worst register clock pin read 56.8 ps at SS and 48.0 ps at TT, on the
same net. The routing session now gives a buffer of its own to every
register clock pin over 60 ps of slew at SS, placed beside the register,
ahead of the setup repair (``ccd4b99``). Wire-bound pins like these read 1.1
to 1.2 times their TT slew at SS, so the step acts from about 50 to 55 ps at
TT. On ``route_13``'s final database it found only ``rate_c4[8]``, whose
worst path out read +49.0 ps at SS on estimates, against +32.7 ps before.
Hold into the register was +70.0 ps at FF.

The project's steps of ``make signoff`` ran on ``route_13`` until the
sign-off's failure was read, and then were stopped. Of those that ran, the
clock report, the reset X-check on the RTL, synthesized and final netlists,
scan shift (8 chains of 856 to 858 flops), the SLVT share (7.9%), memory
power and its fault test, and the hold-cell count (1,319) passed. Release
1.3's clock targets failed on one crossing::

    FAIL slow clk_core/clk_half crossing skew 60.8 ps over 60

The views were written and passed their check, and the fault test was
stopped part way.

route_14
--------

``route_14`` builds the route stage again in the same clone, from
``route_13``'s global route, with the routing session of ``ccd4b99``. The
clone was moved to ``ccd4b99`` and ``make final NUM_CORES=8`` rebuilt the
route stage and ``finish`` alone, since only a route-stage script had
changed. The first detailed route repeated ``route_13``'s exactly (the same
marker counts on every pass, -21.2 ps, TNS -191.8 ps) and took 72 minutes on
a busier machine. The session then gave ``rate_c4[8]`` its buffer::

    markhor route eco: clkbuf_route_sink_013511 ahead of u_hop_pipeline.rate_c4[8]$_DFF_P_/CLK (74.7 ps of clock slew at SS)
    markhor route eco: 1 clock pins over 60.0 ps given a buffer
    markhor route eco: setup repair to 5 ps
    worst slack max 5.5
    markhor route eco: 8 delay cells, 42 cells new or resized, 0 endpoints left

The second detailed route took 30 minutes and ended with no marker. The
routed-database change read -9.6 ps and made 45 swaps, to +9.3 ps, with
+5.1 ps of hold at FF in both modes, and the recovery ended at +9.31 ps
with SLVT at 3,632 cells and no slew miss at SS.

.. image:: route_14.png

The picture was drawn by ``scripts/routed_picture.py`` from the run's
``6_final.odb``.

Sign-off of route_14
--------------------

``signoff run`` from the clone at ``ba2fcff`` (ten threads, about 24
minutes beside the views) compared with the figures that ``route_13``'s
sign-off had recorded, and ended::

    PASS  clocks       16 of 16 items passed, 464 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS markhor_hpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock does not apply in a clone with no locked limits beside it; from the
project's checkout ``signoff run --only lock`` passes. The worst clock pin at
TT is now ``slot_c4[92]`` at 51.9 ps, and the worst setup path at SS still
ends in the service multiply (``rate_c4[2]`` to ``service_c5[21]``).

============================================ =============== ===============
figure (``signoff run``)                     ``route_13``    ``route_14``
============================================ =============== ===============
setup, functional mode, SS / TT / FF         +8.5 / +45.7 /  +9.3 / +44.3 /
                                             +62.9 ps        +61.5 ps
hold, func / shift, SS                       +16.3 / +16.3   +16.3 / +16.3
hold, func / shift, FF                       +5.1 / +5.1 ps  +5.1 / +5.1 ps
clock slew at TT (limit 60 ps)               67.2 ps, failed 51.9 ps
worst slew at SS (limit 0.32 ns)             0.2997 ns       0.2997 ns
standard-cell area                           6,317.8 um2     6,318.0 um2
standard-cell power at TT                    8.691 mW        8.695 mW
leakage at TT                                1.790 mW        1.789 mW
wire length                                  387,669 um      387,673 um
cells after synthesis (sign-off's count)     40,830          40,830
IR drop, VDD / VSS                           1.51 / 1.74%    1.51 / 1.74%
routing and DRC markers                      0               0
============================================ =============== ===============

Project scripts and views of route_14
-------------------------------------

The steps of ``make signoff`` ran in the same clone after the sign-off:

============================================= ==========================================
script                                        result
============================================= ==========================================
``scripts/clock_report.py``                   PASS, clk_core insertion 323.1 ps and skew
                                              59.8 ps at SS; crossings 60.7 and 48.8 ps
``scripts/reset_xcheck.py``, RTL, synthesized PASS, 8 control outputs known from cycle 39
and final netlists
``scripts/scan_shift.py``                     PASS, 8 chains of 856 to 858 flops, 3 lockup
                                              latches, 1,158 cycles
``scripts/vt_share.py``                       PASS, 3,632 of 46,647 cells SLVT (7.8%)
``scripts/macro_power.py`` and fault test     PASS, 13 memories at their budgets
``scripts/hold_cells.py``                     PASS, 1,319 (at most 2,143)
Release 1.3 targets (``release-targets``)     FAIL, clk_core/clk_half crossing skew 60.7 ps
                                              at SS (target 60); SLVT share and the other
                                              clock targets pass
``scripts/check_floorplan.py`` (placement)    PASS, outline and 629 frozen pins
============================================= ==========================================

``make views-faults VIEWS_RUN=route_14`` in the same clone, beside the
sign-off, wrote the views and ended ``PASS views``, and the fault test
ended ``check_views_faults: 35 passed, 0 failed``.

What was not done
-----------------

- No ``make signoff`` from a clean checkout of main has built ``route_14``:
  its route stage was built again in the clone that had built ``route_13``,
  after ``ccd4b99`` changed a route-stage script.
- Release 1.3's crossing-skew target is missed by 0.7 ps, and nothing in
  the flow aims at it.
- Why the placer put the service multiply so much further apart than on
  ``route_11`` was not traced beyond the cell positions above.
