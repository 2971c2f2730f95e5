Clock tree trials on one placement: clusters, insertion and leaf buffers
========================================================================

These trials ran the tree step alone (``4_1_cts``, with ``clock_centre.tcl``
and ``clock.tcl`` of ``4a0e963``) on the placement in ``build/be-f``, the CI
placement of the frozen RTL, with three and two threads beside other runs.
Figures are from ``scripts/clock_report.py`` on placement estimates with the
clock wires at M5, one corner loaded at a time (ps).

Sink clusters and the clk_core insertion
----------------------------------------

The builder clusters the 2,940 ungated clk_core registers (``clk_core_g_regs``)
itself: 260 clusters of up to 20 sinks within 50 um, and an H-tree of five
levels above them, since it stops splitting at 15 sinks a region. Two trials
set ``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER``:

=============================== ========= ========= ========= =========
figure at SS                     limit     be-f      x1        x2
=============================== ========= ========= ========= =========
clusters / H-tree levels                   260 / 5   98 / 3    74 / 3
clk_core insertion               350       383.5     389.1     387.0
clk_core skew                    80        53.0      64.0      60.8
clk_half insertion               420       407.4     406.8     406.8
clk_qtr insertion                420       415.7     413.7     415.0
clk_core/clk_half crossing skew  80        57.7      73.5      72.3
clk_core/clk_qtr crossing skew   80        81.2      72.4      72.4
=============================== ========= ========= ========= =========

``x1`` is 30 sinks within 60 um, ``x2`` 40 within 80 um. With two levels fewer the ungated register tree reached its
registers at 302 ps on average, earlier than every gated branch, and the root
delay step then put two BUFx2 ahead of the clk_core mux to meet the divided
clocks' mean (clk_half 341.3 ps): insertion did not fall. On the routed
``route_3`` the divided clocks are late for the same reason: after the
divider (75 ps clock-to-output at SS), its INVx4 and the AO22x2 mux (42 to
63 ps) and the gate feed, each gated branch of clk_half reaches its registers
at about 343 ps. The clk_core insertion limit of 350 ps cannot be met while
the core clock is balanced to the divided clocks' mean, and the crossing skew
(80 ps) does not allow leaving it early. The flow keeps the builder's own
clustering; the insertion miss stays open in ``signoff/pending``.

Leaf buffers of the gated trees
-------------------------------

The clock pins with more than 45 ps of slew at TT on the routed ``route_3``
(34 pins, read with OpenSTA on the sign-off's TT parasitics) all hang on the
leaves of two gated trees, ``u_loss_jitter.outcome_clk`` and
``u_hop_pipeline.result_clk``. The worst leaf, ``clkbuf_4_10_0`` of
``outcome_clk``, drives 15 registers from a corner of their box: 19.3 ps of
slew at its output and 56.7 ps at the far pin, 16 ps of wire delay. On the
``be-f`` tree that buffer sits 32.7 um from its registers' centroid, and 15
leaf buffers sit more than 10 um off. ``clock.tcl`` now moves every tree
buffer whose loads are all registers to their centroid when it is more than
5 um away (238 buffers on ``be-f``; the legaliser then moved cells by at most
9.5 um).

First tree with the centred leaves
----------------------------------

Commit ``c443e8d`` (centred leaves, useful skew, the HB1xp67 bar after hold
repair) built its tree on the placement of a clean checkout of ``b6b32a9``
(``make signoff``, placement identical to that of ``c443e8d``), in
``/var/cache`` beside the run from a clean checkout of ``c443e8d`` itself.
The step moved 210 leaf buffers. With the leaves at their registers the
ungated clk_core tree came out earlier, and the root delay step put no buffer
ahead of the clk_core mux (means 330.8, 339.6 and 323.0 ps for clk_core,
clk_half and clk_qtr; one BUFx2 went ahead of the clk_qtr mux). The useful
skew step found 143 clk_core registers missing setup at SS before repair and
delayed 5 of them (``u_loss_jitter.out_desc_c7``) with 2 buffers; the others
were already within 25 ps of the latest register or had no room on their
paths out. The shift-mode hold step then went from -9.8 ps (TNS -3,315) to
+10.0 ps at FF.

=============================== ========= ========= =========
figure on ``4_cts.odb``          limit     SS        FF
=============================== ========= ========= =========
clk_core insertion               350       361.8     208.6
clk_core skew                    80        50.6      29.8
clk_half insertion               420       404.9     224.5
clk_qtr insertion                420       416.9     229.1
clk_core/clk_half crossing skew  80        68.8      32.9
clk_core/clk_qtr crossing skew   80        83.5      41.2
=============================== ========= ========= =========

On ``route_3`` the routed figures were 10 ps below these estimates for the
clk_core insertion and 1 ps below for the clk_qtr crossing skew.
