Clock tree with the divider fix (routed run)
============================================

This is the tree of ``build/be-a`` that went on to routing. The clock centre
lies at (112.7, 68.2) um, the mean location of 6,177 registers, in the gap
below the north memories. The divider flops sit on the trunk tap, each memory
clock pin has a BUFx4 on the parent of the nearest leaf of its own tree, and
three root delay buffers (one on clk_core, two on clk_qtr) bring the mean
arrivals together::

    markhor root delay round 0: clk_core 320.7 clk_half 353.1 clk_qtr 319.4
    markhor root delay round 2: clk_core 342.0 clk_half 353.1 clk_qtr 349.7

Timing in the flow
------------------

Setup repair after the tree started from 141 endpoints at -118 ps and ended at
-7.5 ps. Hold repair found 4,157 endpoints at -164 ps and stalled at the
source memories::

    final |     526 |      18 |            0 |    +1.8% | -56.759 | -1670.356 | u_source_ram0.u_macro/we_in
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The flow's session holds both corners, and in such a session a divided clock
gets the slow latency up to its divider at the fast corner too. Most of these
hold misses are therefore not real. Timed alone at the fast corner, the same
database has a worst hold slack of -11.2 ps, on the source memory data from
the lane registers. The memory tap sits on the root level of the clk_qtr
register tree, behind the three delay buffers that the builder added to
balance it against the gated lane branches, and its BUFx4 drives 25 fF of
memory clock pin (47 ps)::

    clkbuf_0_clk_qtr_regs/Y (BUFx12_ASAP7_75t_L)     233.05
    markhor_memory_clock_6/Y (BUFx4_ASAP7_75t_L)     280.25
    u_source_ram0.u_macro/clk (fakeram_256x64)       283.02
    library hold time                                 50.00
    slack (VIOLATED)                                 -11.21

Clock report
------------

``scripts/clock_report.py`` on the tree with placement estimates (ps):

=========== ===================== ===================== =====================
corner      clk_core              clk_half              clk_qtr
=========== ===================== ===================== =====================
slow        430.5 ins, 101.8 skew 412.6 ins, 21.0 skew  477.2 ins, 78.5 skew
fast        264.6 ins, 71.0 skew  239.1 ins, 11.7 skew  277.1 ins, 49.2 skew
=========== ===================== ===================== =====================

The crossing skew is 69.8 ps (slow) and 34.5 ps (fast) between clk_core and
clk_half, and 148.5 ps and 83.5 ps between clk_core and clk_qtr.

The worst sinks are memories. The path memories are 93 um from their tap
(430 ps), and the source memories hang below the delayed clk_qtr register
root (469 to 477 ps). The worst flops of clk_core are near 407 ps, through
the trunk, the core mux, a balance buffer that the builder put behind the mux,
five levels of H-tree and a leaf. The clk_qtr crossing flops include the
source memories and the ungated generator registers (428 ps), so their skew
follows the memory taps.

Next
----

The memory taps must follow arrival, not distance, and the taps of the
clk_qtr memories must come before the builder's delay buffers. A tree with
larger sink clusters (``cts_3.rst``) tries one level less of H-tree.

========================== ======================
figure                      this tree
========================== ======================
setup WNS after repair      -63.9 ps (both corners)
hold WNS after repair       -49.6 ps (both corners)
hold WNS, fast alone        -11.2 ps
setup TNS                   -557 ps (both corners)
========================== ======================
