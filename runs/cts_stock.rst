Stock clock tree on the placed design
=====================================

The first tree was the flow's own ``clock_tree_synthesis`` on the placed
database (placed clk_core WNS -0.4 ps at SS), with the repair in
``clock.tcl`` and nothing else of ours. Its log is ``logs/.../4_1_cts.log``
of that build.

What the tools said
-------------------

Before repair, setup was at -587 ps. Hold repair found 4,355 endpoints and
stalled at the source memories, where it was stopped::

    4440 | 9 | 4495 | 0 | +2.1% | -572.663 | -207962.656 | u_source_ram0.u_macro/addr_in[0]
    5030 | 9 | 5022 | 0 | +2.3% | -572.663 | -203969.641 | u_source_ram0.u_macro/addr_in[0]

The tree builder listed the memories and clock gates as macro sinks of their
own trees, and the two divider flops as the only register sinks of the
clk_core port::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2 sinks.
    [INFO CTS-0011]  Clock net "clk_qtr" for macros has 11 sinks.

Diagnosis
---------

Two faults of the stock tree explain the figures.

* The memories hang on macro trees that are balanced apart from the flops
  that drive them. A hold miss of 573 ps at a memory input is what a memory
  clocked far behind its address flops gives, and no string of hold buffers
  makes it up.
* The divider flops are the register sinks of the clk_core port, so the
  builder balances them against the whole core tree behind the clk_core mux.
  Each divided clock then starts one full core insertion late, and every
  crossing between clk_core and a divided clock carries that skew.

Fix
---

The next run (``cts_1.rst``) takes the memory clock pins off before the tree
and hangs them on the register trees after it, puts the divider flops on the
trunk tap ahead of the core mux, and moves the clock centre cells together.

======================== =============
figure                    stock tree
======================== =============
setup WNS before repair   -587 ps
hold endpoints            4,355
hold WNS after repair     -573 ps (stopped)
======================== =============
