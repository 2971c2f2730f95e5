Tree, global-route and routed-database changes on a fresh placement
===================================================================

``route_9`` is the second routed build of the RTL that carries ECO 1. It ran
on a new machine from a clean build folder (``build/r14b``, eight threads),
from the flow of ``ec176e6``, and its recovery stage was run again with the
slew step that ``6384e9b`` adds (see below). Other builds of the same
placement are ``r14`` (the flow of ``d7537be`` with the load-sized leaves and
the global-route leaf check) and ``r14c`` (a memory retap loop, tree step
only, not kept). The database was judged by the whole
sign-off (``signoff run``, twelve threads) and the project's scripts.

.. image:: route_9.png

The picture was drawn by ``scripts/routed_picture.py`` from the run's
``6_final.odb``.

Placement
---------

Placement gave -26.35 ps (TNS -70.8) at SS on placement estimates, in both
``r14`` and ``route_9`` (eight threads each; the same slack and TNS). The
record of ``route_8`` gives -4.25 ps for its placement from the same flow
files; the cause of the difference was not found, and this run's placement
was used as it came.

The worst placed path is the state loop's compare (``departure_c6[0]`` to
``departure_c6[5]``), a carry chain of 22 ``MAJx2`` of about 27 ps each.

Tree step
---------

``r14`` built the tree with the leaves sized by their estimated load and
nothing else changed. Its tree step read -30.4 ps (TNS -444) and its
worst path ran from ``rate_c4[4]`` to ``service_c5[1]`` with the launching
register clocked 52 ps after the capturing one (placement estimates, with the
SDC's derates). Both hang from the level-1 net ``clknet_1_0_0``, which carried
eight memory clock chain heads (the read and write clocks of four state
memories, 30.8 fF against 16.0 fF on its sibling), and the launching branch
had 40.4 ps on its level-3 buffer against 28.5 ps on the capturing one.
Both registers were LVT ``SDFHx1``, which timing repair does not change at a
capture and had not changed at the launch.

Two changes followed:

- memory clock chains that start on one tree net share the first of their
  heads (``flow/clock.tcl``): 13 heads merged, ``clknet_1_0_0`` down to 5
  loads;
- every register that launches or captures a path under 30 ps of setup at SS
  goes to SLVT, at the tree step before its repair and again at global
  routing (``flow/setup.tcl``, ``MARKHOR_REGISTER_SLVT_MARGIN``). On the
  tree step's database of ``r14`` this took -33.2 to -23.8 ps and TNS from
  -479 to -179 on its own (263 registers).

============================== ============== ============== ==============
tree step (estimates, SS)      ``r14``        ``route_9``    ``r14c``
============================== ============== ============== ==============
worst setup slack              -30.4 ps       -18.1 ps       -19.2 ps
setup TNS                      -444 ps        -86 ps         -94 ps
clk_core insertion / skew      341.3 / 74.2   340.4 / 53.6   340.3 / 53.4
crossing skew core/qtr         52.8 ps        43.1 ps        43.1 ps
registers to SLVT              -              275            276
============================== ============== ============== ==============

The clock figures are ``scripts/clock_report.py`` on each tree step's
database (placement estimates, no derates). ``r14c`` merged the heads
before checking the memory arrivals and tapped late memories again up to
three times; ``u_path_ram0`` stayed 35 ps late in every round, so the loop
was not kept. Its tree step was rebuilt with the committed ``flow/clock.tcl``
and gave the same database as ``route_9``'s (checksum ``3e215b6e``).

Leaf buffers
------------

The leaves of up to 20 fF of estimated load (the registers' clock pins and a
rectilinear spanning tree's wire) take a BUFx6f: 728 of 729 on
``route_9``'s tree. At global routing the leaf check took four leaves back to
BUFx12 (``u_recirc_merge.u_buffer.g_entry[4, 5, 13, 15]``, 60.9 to 82.4 ps of
clock slew at SS on global routing's parasitics), and five on ``r14``, all
of them behind the recirculation gates. The placement estimate did not
foresee those four.

Global routing
--------------

====================================== ============== ==============
global route, SS                       ``r14``        ``route_9``
====================================== ============== ==============
before its clock delays                -60.2 ps       -39.0 ps
after the clock delays                 -57.4 ps       -14.7 ps
TNS after the clock delays             -846 ps        -71 ps
registers to SLVT at global route      -              109
hold cells at the end                  1,530          1,721
====================================== ============== ==============

Routing
-------

The first detailed route ended with no marker after 19,078 on its first
pass. ``flow/route_eco.tcl`` then read -7.2 ps (TNS -29.4) at SS on the
extraction, placed four delay cells for hold and, new in this run, repaired
setup to 5 ps: 27 cells new or resized, +7.3 ps on its estimate. The second
detailed route ended with no marker. The routing session took 2,147 s for
its change and second route.

The routed-database change (``flow/eco.tcl``) read -5.0 ps and made 8
threshold-voltage swaps: +3.2 ps.

Threshold-voltage recovery
--------------------------

``flow/recover.tcl`` ran on the changed database with the slow corner and
the extraction. Its first pass on this database:

- 4,785 SLVT cells had room, 3,717 went to LVT; 7,365 LVT cells had room,
  6,904 went to RVT;
- the guard, with the extraction read again, found 59 endpoints under
  20 ps that had lost slack and took back 1,784 swaps; the worst slack stayed
  at +3.15 ps;
- SLVT went from 6,811 cells to 4,061.

The sign-off of that database failed its slew item: 35 pins over 0.32 ns at
SS (worst 0.362 ns). 33 of them were behind three recovered cells
(``_58329_``, ``_58277_`` and ``fanout10639``, all moved to RVT), and two were
on the net from the hold cell ``hold13599`` to the input buffer of
``cal_rx_desc[102]``, over since the first routing (``flow/route_eco.tcl``
and ``flow/eco.tcl`` each reported two slew misses). The path through that
hold cell had +93 ps of hold slack at FF in both modes (OpenROAD with the
final SPEF). The recovery now checks the slew that a swapped cell leaves on
its loads (288 ps at SS, 10% under the limit) and, after the guard, moves a
cell that drives a pin over the limit one threshold voltage faster. The
stage was run again from the changed database, and the fill and final steps
after it.

The second pass read::

    markhor recover: 4785 cells of SLVT with room, 3716 moved to LVT
    markhor recover: 7364 cells of LVT with room, 6892 moved to RVT
    markhor recover guard round 1: 59 endpoints under 20 ps lost slack, 1784 swaps taken back
    markhor recover slew: hold13599 to HB2xp67_ASAP7_75t_L
    markhor recover slew: 0 recovered cells taken back, 1 cells one threshold voltage faster
    markhor recover: 0 slew misses at SS
    markhor recover: cells by threshold voltage after L 14132 R 31852 SL 4062

with the worst setup slack at +3.15 ps before and after.

Sign-off
--------

``signoff_9`` (``signoff run --record``, on the final database of the
second pass, with ``tb/pending`` holding only the clock-target row) ended::

    PASS  electrical   13 of 13 items passed, 72 s
    PASS  slack        36 of 36 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 214 s
    PASS  drc          3 of 3 items passed, 427 s
    PASS  power        4 of 4 items passed, 427 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6140.4 wire_length_um=4.1277e+05 power_mw=40.281 setup_slack_ns=0.00315 hold_slack_ns=0.00533 ... standard_cell_power_mw=8.6029
    SIGNOFF PASS markhor_hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's leakage at TT is 1.796 mW (Release 1.2: 1.837 mW). Leakage at
FF was not measured. The project's scripts on the same database::

    PASS hold cells: 1721 (at most 2143)
    PASS SLVT share: 4062 of 45131 cells SLVT (9.0%, limit 12.1%); LVT 9217 (20.4%), RVT 31852 (70.6%)
    PASS scan shift: 8 chains of 849 to 853 flops (6809 in all, 3 lockup latches) shift 1153 cycles
    PASS clock report                                    (the specification's limits)
    FAIL slow clk_core insertion 345.9 ps over 335       (Release 1.3's targets)
    FAIL slow clk_core skew 73.9 ps over 60

The reset runs on the RTL, the synthesized and the final netlist and the
memory power check passed on the first pass's database (same netlist but
for threshold-voltage swaps) and were not run again on the second.

============================= ============ ============ ============
figure                        Release 1.2  ``route_8``  ``route_9``
============================= ============ ============ ============
hold cells                    4,287        1,874        1,721
standard-cell power at TT     9.947 mW     8.736 mW     8.603 mW
standard-cell area            6,383.4 um2  6,153.5 um2  6,140.4 um2
SLVT share                    12.11%       14.5%        9.0%
setup slack, func, SS         +2.0 ps      -13.6 ps     +3.15 ps
hold slack at FF              +3.3 ps      +5.4 ps      +5.33 ps
clk_core insertion at SS      334.9 ps     354.5 ps     345.9 ps
clk_core skew at SS           49.7 ps      84.5 ps      73.9 ps
crossing skew, half / qtr     -            -            48.2 / 43.0
wire length                   -            -            412,771 um
============================= ============ ============ ============

The clock report at SS::

    slow  clk_core           5716 sinks  insertion 345.9    <= 350  skew 73.9  <= 80
    slow  clk_half           764 sinks   insertion 336.9    <= 420  skew 10.9  <= 80
    slow  clk_qtr            294 sinks   insertion 330.4    <= 420  skew 42.0  <= 80
    slow  clk_core/clk_half  144 paths   (3 not at flops)           skew 48.2  <= 80
    slow  clk_core/clk_qtr   776 paths   (11 not at flops)          skew 43.0  <= 80

The earliest clk_core registers are the state loop's launching ones
(``departure_c6``, 272.0 ps), the latest a recirculation entry behind its
gate (``g_entry[14].value[98]``, 345.9 ps) and the loop's capturing ones
(``base_start_c5``, 344.5 ps). The loop's two groups hang two tree levels
apart on this tree, one more than ``flow/clock.tcl`` intends.

Not checked
-----------

- ``make signoff`` was not run as one command on this database: the flow's
  settings changed after the route had started (the slew step), so the
  recovery, fill and final steps were run again by hand with the same
  commands as the Makefile, and the sign-off and the project's scripts were
  run one by one. The release run is to build the whole block again from a
  clean checkout.
- The views were not written from this database.
