Larger sink clusters and BUFx12 memory taps
===========================================

This run repeats ``cts_2.rst`` in ``build/be-b`` from the same placed
database, with two changes: sink clusters of up to 40 registers within 60 um
(``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` on the command line), and a
BUFx12 in place of the BUFx4 at each memory clock pin. The builder then made
74 clusters of the 2,938 ungated clk_core registers instead of 271, and the
H-tree lost a level::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 40 and with maximum cluster diameter of 60.0 um.
    [INFO CTS-0019]  Total number of sinks after clustering: 74.

Results
-------

Clock report with placement estimates (ps), against ``cts_2.rst``:

=============================== ========= ========= ========= =========
figure                           cts_2 SS  cts_3 SS  cts_2 FF  cts_3 FF
=============================== ========= ========= ========= =========
clk_core insertion               430.5     417.9     264.6     263.1
clk_core skew                    101.8     89.3      71.0      69.6
clk_half insertion               412.6     412.6     239.1     239.2
clk_qtr insertion                477.2     458.8     277.1     270.9
clk_qtr skew                     78.5      60.1      49.2      43.1
clk_core/clk_half crossing skew  69.8      65.7      34.5      32.0
clk_core/clk_qtr crossing skew   148.5     130.3     83.5      77.5
=============================== ========= ========= ========= =========

The stronger taps took 13 to 18 ps off the memories, and the flat tree gained
nothing on the mean arrival (clk_core 323.8 against 320.7 ps before root
delay), because the leaves now drive 40 sinks each. After repair the flow read
setup -66.9 ps, hold -38.0 ps and setup TNS -1,167 ps (both corners), so the
larger clusters cost setup and were not kept. The BUFx12 taps were kept for
the next run.

The memories are still the latest sinks of clk_core and clk_qtr, so the
insertion and crossing misses are set by where the taps are, not by the
cluster size.
