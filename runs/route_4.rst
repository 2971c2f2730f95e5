First end-to-end build from a clean checkout, and its sign-off
==============================================================

``route_4`` is the first database that ``make signoff`` built in one go from a
clean checkout: commit ``c443e8d``, cloned into ``/var/cache`` with its
``build/`` linked to an empty folder there, ``make signoff NUM_CORES=8``, 171
minutes of wall time beside one other run. The RTL is the frozen ``5c08d00``.
Compared with ``route_3`` the flow now reads the sequential views without the
ICG condition, buffers ``test_mode`` in the tree step, moves tree leaf buffers
to their registers' centroid, delays early clk_core registers that miss setup
(useful skew), bars HB1xp67 again after hold repair and runs repair_design,
and gates each ``scan_out`` with ``scan_en`` (``cts_7.rst`` and the commit
messages from ``efdc2d5`` to ``c443e8d``).

A stage-by-stage continuation of the same flow from a clean checkout's
placement (``b6b32a9``, whose tree step had stopped on a Tcl variable that
``c443e8d`` made global) gave the same figures to the last digit at every
stage read, with six threads in place of eight.

Flow
----

=========================== ================= ================================= =================
stage                       setup WNS / TNS   hold WNS                          overflow, markers
=========================== ================= ================================= =================
tree, placement estimates   see ``cts_7.rst`` +10.0 (FF, shift, after its step)
global route, both corners  -44.3 / -1,808    -115.8                            0
detailed route                                                                  17,677 -> 0
change, SS alone, extracted -66.6 / -1,818
after the change            -38.6 / -485.6    -1.75 (FF)                        0 (sign-off)
=========================== ================= ================================= =================

Stage times (ORFS's log table, seconds): synthesis 99, floorplan 149,
placement 1,136, tree 1,236, global route 898, detailed route 5,201 (21.0 GB),
fill and final report 245. The global-route figures come from a session with
both corners loaded; its hold figure is ``ig_ready``, which one corner at a
time reads at +0.6 ps at SS and +7.1 ps at FF in the sign-off. The change
swapped 118 cells (16 of them to RVT on the fast corner's hold paths). Its
own summary after the swaps read -10,221.7 ps, a figure the sign-off does not
have; that line of ``flow/eco.tcl`` was not looked into.

The worst path before the change went from the register port's staging words
through four BUFx2 hold cells that global routing had added into
``base_start_c5``. Read on the stage-by-stage copy's final database with the
FF corner alone (OpenSTA, the flow's own parasitics), those hold cells sit on
a path to ``u_source_ram0`` (a clk_qtr memory) with 111 ps of hold slack: they
were added for the multi-corner session's reading of the divided clock. The
change swapped them to SLVT.

Clock report
------------

``scripts/clock_report.py`` on the final database and its extracted
parasitics (ps):

=============================== ========= ========= ========= =========
figure                           limit     SS        FF        route_3 SS
=============================== ========= ========= ========= =========
clk_core insertion               350       369.8     222.7     373.1
clk_core skew                    80        75.1      53.0      64.2
clk_half insertion               420       399.9     222.3     390.3
clk_qtr insertion                420       417.1     232.9     398.4
clk_qtr skew                     80        33.0      20.1      35.5
clk_core/clk_half crossing skew  80        71.4      31.7      54.5
clk_core/clk_qtr crossing skew   80        96.3      49.1      80.2
=============================== ========= ========= ========= =========

The clk_core skew and the clk_qtr crossing skew came out 24.5 and 12.8 ps
above the tree step's estimates (``cts_7.rst``).

Project checks
--------------

::

    FAIL clock report: clk_core insertion 369.8 ps over 350, clk_core/clk_qtr crossing skew 96.3 ps over 80
    PASS reset xcheck rtl, netlist and final netlist: 8 control outputs known at 2662 edges of cycles 70 to 1400
    PASS scan shift: 8 chains of 850 to 851 flops (6807 in all, 3 lockup latches) shift 1151 cycles
    PASS SLVT share: 5060 of 48324 cells SLVT (10.5%, limit 25%)
    PASS macro power: 13 memories at their budgets; static IR drop 1.749% (12.25 mV)
    PASS macro power faults: 4 passed

The four-state check passes on the final netlist for the first time: each
``scan_out`` is now 0 outside shift.

Sign-off
--------

The run inside ``make signoff`` (``build/signoff-full`` of the clone): SIGNOFF
FAIL, 23 checks passed; failed: crossings, slack, clocks, record; open:
electrical. Three of the failures were the configuration's:

- crossings: the ``[[crossing]]`` entry for ``scan_out`` in functional mode
  matched nothing once ``scan_out`` was gated, and was removed;
- clocks: the pending row for clock slew had nothing left under it (worst
  clock pin 36.9 ps at TT, limit 60), and was removed, as was the four-state
  row;
- record: ``excepted_endpoints`` read 284 against 286 recorded.

=================== ====================================================
check               figure or cause
=================== ====================================================
setup, func, SS     -38.6 ps at 22 endpoints, ``departure_c6`` to
                    ``base_start_c5``, the capture registers clocked 59 ps
                    before the launching one; +97.2 at TT, +105.8 at FF
hold, func          +0.6 ps at SS, +6.2 at TT, -1.75 at FF (13 endpoints)
hold, shift         +4.9 ps at SS, +4.5 at TT, -1.75 at FF (13 endpoints,
                    the same scan inputs)
slew                27 pins at FF, up to 0.329 ns (0.32), none at SS or TT
clock slew          pass, 36.9 ps at TT
power, IR           pass: 40.5 mW, static drop 1.749%
coverage, mutants   lines 99.7%, branches 98.4%; mutants 90%, control 95%
=================== ====================================================

Against ``signoff_3``, shift-mode hold went from -13.1 ps at 670 endpoints to
-1.75 ps at 13, clock slew and the four-state check now pass, and functional
setup at SS went from -20.4 to -38.6 ps on the same loop, where the two leaf
nets of the launching and capturing registers came out 59 ps apart (48 ps on
``route_3``). The misses stand in ``signoff/pending``.

With the ``scan_out`` crossing entry removed and the pending list rewritten
for these misses, the same database was judged again from the project root
with ``--record`` (``signoff run signoff/markhor_hpe.toml -D work=... -j 8
--record``, 10 minutes), which wrote ``runs/signoff.csv``::

    SIGNOFF OPEN markhor_hpe (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run also compared the project with the locked limits (``lock``, pass).
``make views`` on this database passed its check, with a ``cal_``
clock-to-output at the smallest load of 408 to 619 ps at SS and 235 to 342 ps
at FF.
