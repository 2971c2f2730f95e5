Routed run on the frozen RTL (tree of b6b3ed2) and its sign-off
===============================================================

This is the database the sign-off judged last. It took the CI placement of
the RTL at ``5c08d00`` through the tree of commit ``b6b3ed2`` (gate feeds and
memory chains, ``cts_6.rst`` column ``be-e``), the shift-mode hold step,
global routing with both corners, detailed routing with the slow corner, the
change on the routed database of commit ``acd5071`` and GDS, in
``build/be-e``. The pre-route steps ran before the flow read the sequential
views without the ICG condition, so the shift-mode hold step did not see the
gated registers (see ``route_2.rst``).

Flow
----

=========================== =============== ========= =================
stage                       setup WNS / TNS hold WNS  overflow, markers
=========================== =============== ========= =================
tree, SS alone, estimate    -47.4 / -1,024  +8.0 (FF)
global route, both corners  -60.8 / -586              0
detailed route                                        0 markers
change, SS alone, extracted -39.8 / -501
after the change            -20.4 / -268.5
=========================== =============== ========= =================

The change swapped 247 cells: 109 to SLVT on setup paths, and 138 to RVT on
the fast corner's hold paths (functional and shift mode) where the slow
corner's setup slack at the cell was at least 60 ps. Detailed routing took
about 90 minutes on seven threads beside another run.

Clock report
------------

``scripts/clock_report.py`` on the final database with its extracted
parasitics (ps):

=============================== ========= ========= ========= =========
figure                           limit     SS        FF        route_1 SS
=============================== ========= ========= ========= =========
clk_core insertion               350       373.1     214.5     419.5
clk_core skew                    80        64.2      36.8      105.9
clk_half insertion               420       390.3     216.2     392.8
clk_qtr insertion                420       398.4     219.8     469.6
clk_qtr skew                     80        35.5      19.2      83.3
clk_core/clk_half crossing skew  80        54.5      22.2      67.3
clk_core/clk_qtr crossing skew   80        80.2      39.0      156.0
=============================== ========= ========= ========= =========

Two figures still miss at SS: clk_core insertion by 23.1 ps and the
clk_core/clk_qtr crossing skew by 0.2 ps.

Project checks on the final database
------------------------------------

::

    PASS scan shift: 8 chains of 850 to 851 flops (6807 in all, 3 lockup latches) shift 1151 cycles with the report's length and polarity
    PASS SLVT share: 5089 of 47968 cells SLVT (10.6%, limit 25%); LVT 13178 (27.5%), RVT 29701 (61.9%)
    FAIL reset xcheck netlist: scan_out bits 1, 2, 3, 6 unknown at 2662 edges from cycle 70

The four-state check now runs on the final netlist (the dividers are found by
name once they hang on the trunk buffer). It fails on ``scan_out``, as it did
on the placed netlist: those chains end on data registers without a reset.

Sign-off
--------

``signoff run signoff/markhor_hpe.toml -D work=build/be-e -j 8 --out
build/signoff-e``, 18 minutes: SIGNOFF FAIL, 21 checks passed, including DRC,
LVS, routing, equivalence, crossings, the bench, gate-level runs of both
netlists from four starts, coverage, mutants and the goals (1.0 visits per
cycle, 8 cycles of recirculation latency).

=================== ====================================================
check               figure or cause
=================== ====================================================
setup, func, SS     -20.4 ps at 18 endpoints, ``departure_c6`` to
                    ``base_start_c5``; met at TT (+83.9) and FF (+94.3)
hold, func          met: +15.7 ps at SS, +13.9 at TT, +4.2 at FF
hold, shift         -3.8 ps at SS (19), -8.6 at TT (217), -13.1 at FF (670),
                    ports into registers behind clock gates
slew                16 pins at SS, 2 at TT and FF; ``test_mode`` has no
                    buffer before the four clock muxes
clock slew          62.4 ps at TT (60) at one clock pin
power, IR           pass: 40.5 mW (31.7 mW of it the memories' budgets
                    and leakage), static drop 1.78% (12.5 mV) against 3%
record              the figures of the new database differ from
                    ``signoff_1``; written again with ``--record``
=================== ====================================================

The power and IR figures count each memory at the specification's budget
(``scripts/macro_power.py`` lists them). The remaining misses stand in
``signoff/pending`` with their causes; the shift-mode and slew causes are
fixed in the flow and need the next routed run.

With the pending list rewritten for these misses, the same database was run
again with ``--record`` (``--out build/signoff-e2``), which wrote
``runs/signoff.csv``::

    SIGNOFF OPEN markhor_hpe (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
