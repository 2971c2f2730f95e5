First routing to GDS
====================

The tree of ``cts_2.rst`` went on through global route, detailed route, fill
and the GDS merge in ``build/be-a``, on eight threads, with the flow's routing
settings (M2 to M7 for signals, M4 to M7 for clocks, 0.25 layer adjustment).

Global route
------------

Global route finished with no overflow on any layer, at about 20% use::

    M2              492090        139941           28.44%             0 /  0 /  0
    M6              483613        123994           25.64%             0 /  0 /  0
    Total          3201136        649913           20.30%             0 /  0 /  0

Its repair took setup from -139 ps (281 endpoints) to -37 ps, and hold from
-60 ps to -2.8 ps, both with the two corners loaded. The stage report then
read setup -52.5 ps (TNS -1,302 ps) and hold -5.0 ps. No antenna violation
was found, which says little because the kit has no antenna rules.

Detailed route
--------------

Detailed route took 70 minutes at a peak of 19.9 GB. Its violations fell
from 15,757 after the first pass to 28 after the fourth and to none at the
seventh::

    detailedroute__route__drc_errors__iter:0 15757
    detailedroute__route__drc_errors__iter:3 28
    detailedroute__route__drc_errors 0

The signal wire is 377 mm long with 472,568 vias. The final report of the
flow (one extracted SPEF for both corners) read setup -79.4 ps, TNS
-1,420 ps and hold -13.0 ps. Sign-off, which times each corner in a
session of its own, found setup -24.6 ps at SS and no functional hold miss at
FF (``signoff_1.rst``), so setup came out 28 ps better than at global route.

Clock report on the routed database
-----------------------------------

``scripts/clock_report.py`` with the extracted parasitics (ps):

================================ ======= =======
figure                            SS      FF
================================ ======= =======
clk_core insertion (350)          419.5   260.8
clk_core skew (80)                105.9   78.9
clk_half insertion (420)          392.8   221.7
clk_half skew                     18.7    11.2
clk_qtr insertion (420)           469.6   271.2
clk_qtr skew                      83.3    54.7
clk_core/clk_half crossing skew   67.3    29.9
clk_core/clk_qtr crossing skew    156.0   89.3
================================ ======= =======

These follow the figures at the tree (``cts_2.rst``) within 20 ps, so the
misses are those of the tree and its memory taps, not of routing.

Netlist names
-------------

The first sign-off run stopped at once on the logic checks, because the
memory tap and root delay buffers had been given nets of their own name::

    ERROR: Cannot add cell `\markhor_memory_clock_0' because a signal with the same name was already created

The 21 nets were renamed with a ``_clock`` suffix on ``6_final.odb`` (no
geometry changes, so the GDS stands), and ``clock.tcl`` now names them so.

============================ =================== ===================
figure                        global route        final
============================ =================== ===================
setup WNS (flow, both)        -52.5 ps            -79.4 ps
setup TNS (flow, both)        -1,302 ps           -1,420 ps
hold WNS (flow, both)         -5.0 ps             -13.0 ps
overflow                      0                   0
router violations             -                   0
std cell area                 6,015 um2           6,015 um2
utilization (cells, macros)   56.0%               56.0%
============================ =================== ===================
